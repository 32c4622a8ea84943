Runs
====

One line for each run that decided something. WNS and TNS are setup at the slow corner on
dsp_clk, hold at the fast corner; "-" where the stage did not give the figure.

===== =========== ====== ========== ======== ========= ========= ========== ===== =========================== =====================
run   commit      banks  stage      WNS ns   TNS ns    hold ns   overflow   DRC   area um2 (utilization)      record
===== =========== ====== ========== ======== ========= ========= ========== ===== =========================== =====================
R01   c2d0d40     2-5    synthesis  -        -         -         -          -     2,043,778 at 3 banks        R01-first-synthesis
R02A  138d10b     3      placement  -0.441   -19.133   -         -          -     2,391,242 (56%)             R02-placement
R02B  d9a179a     3      placement  +0.359   0.000     -         -          -     2,418,059 (56.4%)           R02-placement
R02C  b94d153     3      placement  +0.167   0.000     -         -          -     (56%)                       R02-placement
R03   d9a179a     3      checks     -        -         -         -          -     -                           R03-ci-checks
R04   -           2, 5   placement  -0.066   -0.293    -         -          -     1,832,864 (62%) at 2        R04-floorplan-2-and-5-banks
===== =========== ====== ========== ======== ========= ========= ========== ===== =========================== =====================
