R18: early clocks for the FFE's half-select registers
=====================================================

Run R17 left the FFE's partial sums 0.099 ns short at sign-off, with the launch clock 0.51 ns
after the capture clock. The clock tree stage now moves the FFE's sixteen half-select
registers (``u_ffe.second_half*``, ``u_ffe.second_update*``) to buffers of their own, hung
on the tree where they land at least 0.30 ns earlier (``flow/early_clocks.tcl``, commit
8bd1ec5). Their only input comes from one register (valid_c3 and valid_c4), so the earlier
clock costs that path nothing, and their hold is repaired with the rest.

The first version gave each leaf net's registers a buffer of size 1 and hung up to nine of
them on one net. That broke the fanout limit of 8 (14 loads on clkbuf_leaf_43) and, once the
registers shared one size-1 buffer, gave 0.77 ns of clock slew and -0.205 ns after the tree.
The committed version groups the registers eight to a size-4 buffer and climbs the tree until
the net keeps within the limit: two buffers on clknet_leaf_43, one each on leaf_37, leaf_41
and 5_0.

================================== ============= =============
figure                             R17B          R18
================================== ============= =============
setup after the tree (layout)      -0.004 ns     +0.195 ns
setup after routed repair          +0.025 ns     +0.230 ns
sign-off setup, slow corner        -0.099 ns     +0.110 ns
sign-off hold, fast corner         +0.059 ns     +0.047 ns
global routing, edges over held    4             1
================================== ============= =============

The sign-off's slack and electrical checks (``--only slack,electrical``) passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=6.4 setup_slack_ns=0.10986 hold_slack_ns=0.047098

The worst setup path is still the FFE's (a coefficient into first_sum[50]), and the worst
hold a scan path at the fast corner.

Project checks
--------------

On this layout the floorplan check (port registers within 100 um), the derate check, the
SRAM clock check (all nine macros 230 to 365 ps before the registers' median of 2.021 ns),
scan shift (16 chains, 2606 shifts), the four-state check and the view checks passed, and the
equivalence proof of the routed netlist against the derivative's RTL passed in both steps.
The trunk report failed on one net::

    trunk clknet_leaf_29_dsp_clk   6   0.0   1.5   0.0   46.2   118.6  0.40  0.40  5  FAIL: 1 segments below Metal4

The trunk pin stage could not move clockgate$_119, whose input pin lay under another trunk
net's Metal4 wire: the nearest gap in its row as wide as the gate (17 sites) was beyond twelve
sites either way, and also beyond 24 in a trial. With three empty sites kept beside every
clock cell in place of two, the stage clears every trunk net in two rounds (run R19).

These checks ran in a make whose prerequisites rebuilt the layout once more after the
settings had changed to 24 sites, so the project's checks saw that rebuild and the slack run
the one before it. Both come from the same stages up to the trunk pin stage, which moved the
same cells but for the one gate that it could not move.
