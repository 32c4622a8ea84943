R22: a local density limit over the FFE's update logic
=======================================================

Global routing of rxdsp4 (run R19, layout of 44c901b) ends its first pass with one gcell edge
one track over the capacity held back for detailed routing, in the tightest area (244.8,
662.4) to (273.6, 691.2) um at 105%, and the routed repair's incremental updates see seven
such edges. Detailed routing is clean. The map below shows where it sits: in the FFE's
update logic, at a cell density of 50 to 80%, just above the FFE's delay line, which is
packed to 100% (the white block). The spot is short of tracks for the wires that cross it,
not of sites.

The attempt was a local density limit for global placement over the 86 um square round the
spot, in the derivative's flow only::

    # flow/place.tcl, ahead of global_placement
    foreach {region density} $density_limits {
        create_blockage -region $region -max_density $density
    }
    # flow/rxdsp4.tcl, placement
    set density_limits {{216.0 633.6 302.4 720.0} 60}

It was judged at global routing, from a fresh build of the derivative in a folder of its own,
against R19's build. The same flow was also run with the placer's seed set to 2 and to 3,
with and without the limit, to see how far the draw alone moves these figures. The flow
itself always runs the first draw (seed 1 gives R19's placement, 2_place.def md5 9ce85dab).

===== ======= ================== ===================== ============ ============ =============
draw  limit   first pass, edges  tightest area (um)    after repair placed       routed est.
              (tracks) over                             edges over   dsp_clk      setup / hold
===== ======= ================== ===================== ============ ============ =============
1     none    1 (1)              (244.8, 662.4) 105%   7            -0.484 ns    +0.236 / +0.062
1     60%     26 (32)            (316.8, 590.4) 106%   32           +0.103 ns    +0.235 / +0.069
2     none    1 (1)              (273.6, 1252.8) 114%  2            +0.147 ns    +0.121 / +0.066
2     60%     2 (2)              (331.2, 1238.4) 114%  16           -1.098 ns    +0.161 / +0.068
3     none    2 (2)              (244.8, 720.0) 109%   11           -0.113 ns    +0.186 / +0.073
3     60%     1 (1)              (43.2, 604.8) 102%    2            +0.181 ns    +0.198 / +0.074
===== ======= ================== ===================== ============ ============ =============

"Placed dsp_clk" is the placement stage's worst dsp_clk setup slack with ideal clocks, and
"routed est." the worst setup and hold slack after the repair on global routes, both from the
flow's own reports at the slow corner.

With the flow's draw the limit cleared the square, and the cells it held out went to its
edges and into the delay line's block. The tightest area moved with them to the block's
north-east corner, and the placement that followed put more cells into the 20 um channel
between the two central SRAMs. The router's report of that pass lists 23 congested gcells, every
one at the channel's east mouth (x 1720 to 1786 um, y 929 to 1001 um). Over three draws the limit was worse in two and better in one, and the
draws without it spread from 1 to 2 edges at the first pass and 2 to 11 after repair. The
limit therefore did not clear the edge at the flow's draw and showed no gain over the spread
of the draw, so it was not kept: the flow and R19's layout are as they were.

Maps
----

Cell density in 14.4 um tiles (7.2 um in the close-ups) from the placed DEF, the router's
tightest area in a yellow outline, the edges over the held-back capacity after the first pass
in red and after the repair in orange, SRAMs in green. Written by ``scripts/congestion_map.py``
from each build's ``2_place.def``, ``logs/global_route.log`` and the router's congestion
reports.

Before (draw 1, no limit: R19's placement):

.. image:: R22/before.png

After (draw 1, limit of 60%):

.. image:: R22/after.png

Close-ups of x 0 to 600 um, y 400 to 900 um, before and after:

.. image:: R22/before_west.png
.. image:: R22/after_west.png

Not done
--------

Padding on the update logic's cells was not tried: after synthesis its cells carry no
module name, and one attempt was planned. The builds of the attempt stopped at global
routing; none was routed or signed off. The routing reserve's edge stays open as in R19.
