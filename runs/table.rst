Runs
====

Synthesis rows give the ideal-clock slack that synthesis reports, before
placement. Hold, overflow and DRC are not measured at that stage.

========== =========== ========= ============ ========== ====== ======== ===== =========
Level      RTL         Stage     WNS ps       TNS ps     Hold   Overflow DRC   Area um2
========== =========== ========= ============ ========== ====== ======== ===== =========
cvb_tile   a535379     synthesis -49.5        -5,394     n/a    n/a      n/a   2,853.5
cvb_tile   3973f3d     synthesis -65.6        -7,095     n/a    n/a      n/a   2,847.1
========== =========== ========= ============ ========== ====== ======== ===== =========
