Runs
====

Synthesis rows give the ideal-clock slack that synthesis reports, before
placement. Hold, overflow and DRC are not measured at that stage. Areas
include the macros. Route rows are the flow's final report (setup at the
slow corner, hold at the fast corner, global-route overflow in tracks and
the router's markers, of which the writer's six until ``841750a`` lay
between abutting SRAM obstructions); sign-off rows are the whole sign-off
run. The commit is the one whose files built the layout, and "none" marks
a trial whose settings were not committed (``runs/route-cvb_writer.rst``
gives them). Sign-off areas of the top are its
own cells alone, those of the partitions include the writer's SRAMs. ECO
rows are release 1.1's stages on release 1.0's databases
(``runs/eco-cost-clamp.rst``), the first build up to ``ab88eb9``, the
second from ``bb211ff`` and the third from ``aba5d7b``: the ECO route's overflow is what the
incremental global route found already in the routed tile's wires, and the
ECO report is the top's final report against the ECO tile's views. Vt swap
rows are release 1.2's swap stages on release 1.1's databases
(``runs/leakage-recovery.rst``), in the stage's own timing: the flow's
extraction and constraints in the rows of ``6c5a036`` (second attempt),
sign-off's extraction and effective constraints of release 1.1 from
``73d6dc3`` on (third attempt; the writer's +30.4 ps is its lockup-latch
paths to ``scan_out``, which sign-off leaves out of its figure). The rows
of the fourth attempt, with the HVT class, are tile runs a and d of the
record, whose settings were not committed, ``f499fe6`` (run e) and
``3dbdcb3`` (run f, release 1.2, whose sign-off rows are its development
build's with ``--record``).

============= ========= ============= ========= ========== ====== ======== ===== ==========
Level         Commit    Stage         WNS ps    TNS ps     Hold   Overflow DRC   Area um2
============= ========= ============= ========= ========== ====== ======== ===== ==========
cvb_tile      a535379   synthesis     -49.5     -5,394     n/a    n/a      n/a   2,853.5
cvb_tile      3973f3d   synthesis     -65.6     -7,095     n/a    n/a      n/a   2,847.1
cvb_tile      8aba6a2   synthesis     -26.5     -333       n/a    n/a      n/a   2,757.4
cvb_writer    8aba6a2   synthesis     -70.4     -1,254     n/a    n/a      n/a   24,039.2
cvb           8aba6a2   synthesis     +7.9      0          n/a    n/a      n/a   9,841.2
cvb_tile      664e3ba   placement     +3.7      0          +14.2  n/a      n/a   3,076
cvb_writer    d63d203   placement     -169.2    -1,367     +40.0  n/a      n/a   25,279
cvb           1b7e0b6   placement     -11.2     -84.5      n/a    n/a      n/a   81,649
cvb_tile      f1476d6   route         +28.3     0          +9.8   2        0     3,181
cvb_tile      1e03de8   route         +31.9     0          +12.4  1        0     3,210
cvb_tile      1e03de8   sign-off      +40.2     0          +11.9  n/a      0     3,190
cvb_writer    f1476d6   route         -2.5      -2.5       +6.0   1,458    6     not kept
cvb_writer    1e03de8   route         -72.3     -285.6     +9.3   4,470    6     26,075
cvb_writer    1e03de8   sign-off      -83.9     -356.6     +7.8   n/a      0     25,826
cvb           aa236ac   route         -75.3     -840       +14.6  1        0     82,099
cvb_writer    689c4c5   route         +17.2     0          +15.7  2,652    6     not kept
cvb_writer    689c4c5   sign-off      +41.2     0          +14.1  n/a      0     25,966
cvb_tile      28256f6   route         +30.9     0          +12.0  0        0     3,210
cvb_writer    28256f6   route         +32.9     0          +13.4  634      6     26,121
cvb_writer    28256f6   sign-off      +32.6     0          +13.3  n/a      0     25,872
cvb           28256f6   route         +48.7     0          +13.5  4        0     84,911
cvb_tile      28256f6   sign-off      +37.2     0          +11.9  n/a      0     3,190
cvb           28256f6   sign-off      +55.5     0          +13.3  n/a      0     1,635
cvb_tile      841750a   route         +36.5     0          +12.2  0        0     3,235
cvb_tile      841750a   sign-off      +43.1     0          +12.1  n/a      0     3,215
cvb_writer    841750a   sign-off      +32.6     0          +13.3  n/a      0     25,872
cvb           0b2e555   route         +43.9     0          +15.1  1        0     84,302
cvb           0b2e555   sign-off      +42.2     0          +14.9  n/a      0     1,652
cvb_writer    b2033ec   route         +8.7      0          +13.3  0        0     26,316
cvb_writer    none      route         +9.9      0          +13.6  4        0     26,226
cvb_writer    none      route         +5.4      0          +13.7  3        0     not kept
cvb_tile      e359ed0   route         +36.5     0          +13.5  0        0     3,245
cvb_tile      e359ed0   sign-off      +41.1     0          +13.3  n/a      0     3,226
cvb_writer    e359ed0   route         +39.3     0          +15.7  3        0     26,129
cvb_writer    e359ed0   sign-off      +45.7     0          +15.1  n/a      0     25,880
cvb           c0d178e   route         +12.1     0          n/a    1        10    not kept
cvb           e359ed0   route         +53.7     0          +14.6  0        0     84,363
cvb           e359ed0   sign-off      +54.0     0          +14.5  n/a      0     1,714
cvb_tile_eco  b61f38f   synthesis     -46.4     -882       n/a    n/a      n/a   2,751.9
cvb_tile_eco  none      ECO route     -91.4     -1,300     +13.5  n/a      0     not kept
cvb_tile_eco  none      ECO route     +16.3     0          +13.5  n/a      0     not kept
cvb_tile_eco  none      ECO route     +36.5     0          +13.5  n/a      0     not kept
cvb_tile_eco  none      ECO route     +34.9     0          +13.5  n/a      0     not kept
cvb_tile_eco  ab88eb9   ECO route     +35.0     0          +13.5  23       0     3,278
cvb_tile_eco  ab88eb9   sign-off      +41.1     0          +13.3  n/a      0     3,258
cvb_eco       ab88eb9   ECO report    +53.7     0          +14.6  n/a      0     84,363
cvb_eco       ab88eb9   sign-off      +54.0     0          +14.5  n/a      0     1,714
cvb_tile_eco  bb211ff   synthesis     -32.5     -901       n/a    n/a      n/a   2,741.7
cvb_tile_eco  bb211ff   ECO route     +10.3     0          +13.5  1        0     3,252
cvb_tile_eco  bb211ff   sign-off      +21.7     0          +13.3  n/a      0     3,232
cvb_eco       6a18c82   ECO report    +53.7     0          +14.6  n/a      0     84,363
cvb_eco       6a18c82   sign-off      +54.0     0          +14.5  n/a      0     1,714
cvb_tile_eco  none      ECO route     +1.6      0          +13.5  1        0     3,253
cvb_tile_eco  aba5d7b   synthesis     -32.5     -965       n/a    n/a      n/a   2,753.9
cvb_tile_eco  aba5d7b   ECO route     +36.5     0          +13.5  0        0     3,252
cvb_tile_eco  aba5d7b   sign-off      +41.1     0          +13.3  n/a      0     3,232
cvb_eco       aba5d7b   ECO report    +53.7     0          +14.6  n/a      0     84,363
cvb_eco       c35d330   sign-off      +54.0     0          +14.5  n/a      0     1,714
cvb_tile_lp   6c5a036   Vt swap       +35.0     0          +13.7  n/a      n/a   3,232
cvb_tile_lp   6c5a036   sign-off      +38.6     0          +13.5  n/a      0     3,232
cvb_writer_lp 6c5a036   Vt swap       +35.0     0          +15.7  n/a      n/a   n/a
cvb_writer_lp 6c5a036   sign-off      +36.8     0          +15.1  n/a      0     n/a
cvb_lp        6c5a036   Vt swap       +34.4     0          +16.1  n/a      n/a   n/a
cvb_tile_lp   73d6dc3   Vt swap       +35.0     0          +13.3  n/a      n/a   3,232
cvb_tile_lp   146dec8   sign-off      +35.1     0          +13.3  n/a      0     3,232
cvb_writer_lp 73d6dc3   Vt swap       +30.4     0          +15.1  n/a      n/a   n/a
cvb_writer_lp 146dec8   sign-off      +36.2     0          +15.1  n/a      0     n/a
cvb_lp        146dec8   Vt swap       +36.0     0          +15.8  n/a      n/a   n/a
cvb_lp        146dec8   sign-off      +35.3     0          +15.8  n/a      0     1,714
cvb_tile_lp   none      Vt swap       +35.0     0          +13.3  n/a      n/a   3,232
cvb_tile_lp   none      sign-off      +33.5     0          +13.3  n/a      0     3,232
cvb_tile_lp   none      Vt swap       +35.0     0          +13.2  n/a      n/a   3,232
cvb_tile_lp   none      sign-off      +35.0     0          +13.2  n/a      0     3,232
cvb_tile_lp   f499fe6   Vt swap       +35.0     0          +13.2  n/a      n/a   3,232
cvb_tile_lp   f499fe6   sign-off      +35.0     0          +13.2  n/a      0     3,232
cvb_writer_lp f499fe6   Vt swap       +30.4     0          +13.4  n/a      n/a   n/a
cvb_writer_lp f499fe6   sign-off      +36.1     0          +13.4  n/a      0     n/a
cvb_lp        f499fe6   Vt swap       +50.8     0          +15.6  n/a      n/a   n/a
cvb_lp        f499fe6   sign-off      +50.0     0          +15.6  n/a      0     1,714
cvb_tile_lp   3dbdcb3   Vt swap       +35.0     0          +14.0  n/a      n/a   3,232
cvb_tile_lp   3dbdcb3   sign-off      +35.1     0          +14.0  n/a      0     3,232
cvb_writer_lp 3dbdcb3   Vt swap       +30.4     0          +15.5  n/a      n/a   n/a
cvb_writer_lp 3dbdcb3   sign-off      +45.9     0          +15.5  n/a      0     n/a
cvb_lp        3dbdcb3   Vt swap       +52.3     0          +15.6  n/a      n/a   n/a
cvb_lp        3dbdcb3   sign-off      +52.7     0          +15.6  n/a      0     1,714
============= ========= ============= ========= ========== ====== ======== ===== ==========
