Runs
====

One line for each run that decided something. WNS and TNS are setup at the slow corner on
dsp_clk, hold at the fast corner; "-" where the stage did not give the figure.

===== =========== ====== ========== ======== ======== ========= ========== ===== ================== =====================
run   commit      banks  stage      WNS ns   TNS ns   hold ns   overflow   DRC   area um2 (util)    record
===== =========== ====== ========== ======== ======== ========= ========== ===== ================== =====================
R01   c2d0d40     2-5    synthesis  -        -        -         -          -     2,043,778 at 3     R01-first-synthesis
===== =========== ====== ========== ======== ======== ========= ========== ===== ================== =====================
