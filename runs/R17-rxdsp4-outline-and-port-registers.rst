R17: rxdsp4 on its frozen outline, with the port registers beside their pins
=============================================================================

The derivative's flow ran from synthesis to GDS on the outline that the trial's placed area
gives (2761.29 x 1840.86 um, run R15), first without and then with the port registers fixed
beside their pins before global placement (``flow/port_registers.tcl``). The sign-off's slack
check (``--only slack``) judged the second layout. The flow was that of commit 8bd1ec5 less
its early clocks (``early_clock_registers`` empty).

========================================= ============ ============ =============
figure                                    R16          R17A         R17B
========================================= ============ ============ =============
outline (um)                              2687.58 x    2761.29 x    2761.29 x
                                          1791.72      1840.86      1840.86
port registers beside their pins          no           no           yes
west column width, share of its logic     596 um, 59%  725 um, 47%  725 um, 47%
global routing, edges over held capacity  3            1            4
layout's own setup after routed repair    -0.076 ns    +0.108 ns    +0.025 ns
sign-off setup, slow corner               -0.201 ns    not run      -0.099 ns
sign-off hold, fast corner                (R16)        not run      +0.059 ns
========================================= ============ ============ =============

The larger die gave the west column 725 um in place of 596 um, which took the congestion at
the FFE and the register port down to a single edge. Fixing the port registers moved 93
registers to the rows beside their pins (the other 18 data ports are unread inputs). The
floorplan check's new item passes on R17B and fails on R16's placement, with 59 of the 93
registered ports farther than 100 um from their pins (the PCS pin registers 1.6 to 1.7 mm).

The one failing group at sign-off was the FFE's, as in R16::

    fail setup/func/slow_1p08V_125C: -0.099404 ns (at least 0),
      u_ffe.second_half[3]$_DFF_PP0_/Q to u_ffe.first_sum[50]$_DFFE_PP0P_/D;
      16 of 41634 endpoints miss, by 0.4694 ns in all

The launch register's clock arrived at 2.385 ns, through five buffer levels below the trunk,
and the capture register's at 1.875 ns, through a clock gate four levels down, so the tree
took 0.51 ns from a path of 5.6 ns of logic. The tree builder had balanced the nominal
delays to 188 ps, but with the derates the timer saw 525 ps between registers. The half-select
registers have a single register ahead of them, so their clock can come earlier at no cost.
That is run R18. A useful-skew allowance for the tree builder (``-useful_skew 0.3``) left the
tree byte for byte the same and was not kept.
