Runs
====

Synthesis rows give the ideal-clock slack that synthesis reports, before
placement. Hold, overflow and DRC are not measured at that stage. Areas
include the macros.

============ ========= ============= ========= ========== ====== ======== ===== ==========
Level        Commit    Stage         WNS ps    TNS ps     Hold   Overflow DRC   Area um2
============ ========= ============= ========= ========== ====== ======== ===== ==========
cvb_tile     a535379   synthesis     -49.5     -5,394     n/a    n/a      n/a   2,853.5
cvb_tile     3973f3d   synthesis     -65.6     -7,095     n/a    n/a      n/a   2,847.1
cvb_tile     8aba6a2   synthesis     -26.5     -333       n/a    n/a      n/a   2,757.4
cvb_writer   8aba6a2   synthesis     -70.4     -1,254     n/a    n/a      n/a   24,039.2
cvb          8aba6a2   synthesis     +7.9      0          n/a    n/a      n/a   9,841.2
cvb_tile     664e3ba   placement     +3.7      0          +14.2  n/a      n/a   3,076
cvb_writer   d63d203   placement     -169.2    -1,367     +40.0  n/a      n/a   25,279
cvb          1b7e0b6   placement     -11.2     -84.5      n/a    n/a      n/a   81,649
cvb_tile     f1476d6   route         +28.3     0          +9.8   2        0     3,181
cvb_tile     1e03de8   route         +31.9     0          +12.4  1        0     3,210
cvb_tile     1e03de8   sign-off      +40.2     0          +11.9  n/a      0     3,190
cvb_writer   f1476d6   route         -2.5      -2.5       +6.0   1,458    6     not kept
cvb_writer   1e03de8   route         -72.3     -285.6     +9.3   4,470    6     26,075
cvb_writer   1e03de8   sign-off      -83.9     -356.6     +7.8   n/a      0     25,826
cvb          aa236ac   route         -75.3     -840       +14.6  1        0     82,099
============ ========= ============= ========= ========== ====== ======== ===== ==========
