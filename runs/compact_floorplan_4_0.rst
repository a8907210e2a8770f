Floorplan of the compact derivative
===================================

Release 4.0 adds ``acq_decimator-compact``, a second layout of release
3.0's design at 60% utilization. The outline, width split, band and bus
paths were written into the specification (section Compact derivative)
before the first placement. The runs below placed that floorplan with
``make LAYOUT=acq_decimator-compact place`` at 8 threads and judged it on
a trial global route (``make congestion``) and the placement picture, before
any detailed routing.

Release 3.0 on the parameterized flow
-------------------------------------

The outline's figures moved from the settings and scripts into
``flow/layouts/acq_decimator.mk``. flow-40a rebuilt release 3.0 from that
flow, floorplan to GDS in 3 min 51 s, and ``make check-base`` read
"base_digest: equal" against the committed digest (commit 4de2351).
flow-40b rebuilt it again after the clock and placement changes below,
5 min 3 s, and read "base_digest: equal" too.

First placement (pl-40c1)
-------------------------

The floorplan check read 60.20% at the floorplan (1,798,672 um2 of cells,
taps and macros) and 61.07% after placement; placed WNS at ss was +3.446 ns
in func and +5.883 ns in shift at 13.333 ns. The trial route::

    Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
    met1    233921    57708   24.67%     1 / 0 / 3
    met2    240530    70783   29.43%     0 / 1 / 2
    met3    231020    64944   28.11%     0 / 0 / 0
    met4    158653    18299   11.53%     0 / 0 / 0
    Total   864124    211734  24.50%     1 / 1 / 5
    Tightest area (1062.6, 400.2) (1090.2, 427.8) um: 99% of what detailed routing can fill

Five gcell edges stood one track over the router's capacity, all with free
tracks, at the mouth of the channel between banks 4 and 5 (y 504 um) and in
the channel between banks 5 and 6. The band below the keep-out and the east
strip were not among them. The picture showed the spine full from the west
edge to bank 2, the drain at the spine's east end, and the APB block in the
south channel under bank 5 beside its pins.

The picture also showed the one fault of this placement: 127 ``acq_clk``
registers (the capture ring's trigger fields, the drop counters and the
reset synchronizer) followed the APB block into the south channel, a
macro's height from the spine. Release 3.0 has none there. The clock tree
of this placement drove them from a spine branch net (see the run record
"Clock tree of the compact derivative").

Attempts to keep them in the spine
----------------------------------

==========  ===========================================  ==================  ===================  ======================================
run         change                                       registers outside   trial route          result
==========  ===========================================  ==================  ===================  ======================================
pl-40c1     as specified (density 0.55)                  127 south           5 edges over, 24.5%  kept
pl-40c-d65  placement density 0.65                       137 south           447 edges, 106%      more crowding, no fewer outside
pl-40c-sb1  soft blockages over both outer channels      8 (SRAM gates)      664 edges, 122%      APB wires crowd the channel 5 to 6
==========  ===========================================  ==================  ===================  ======================================

With the outer channels blocked, the APB block moved into the spine and its
78 pins' wires and the 18 side-edge nets met in the channel between banks 5
and 6 (122% at (1007.4, 179.4) um). A denser spine did not pull the
registers back, since they sit between the APB block and the spine logic
by their wires, not for room. So the placement stays as specified, and the
clock tree takes a branch for the south channel.

Judged on the flow
------------------

The flow's own global route, after the tree and its repairs, is judged
before detailed routing (``make global-route``): no gcell edge may be short
of tracks, and setup must stay within 0.2 ns of the period. The final build
(flow-40c15) read::

    global_route: overflow 84 over the adjusted capacity, 0 edges short of tracks
    global_route: slow setup 3.391 tns 0.000 hold 0.321
    global_route: fast setup 5.069 tns 0.000 hold 0.055
    global_route: pass

Earlier builds of the same floorplan read 90 to 953 edges over the adjusted
capacity and none short of tracks (flow-40c10 to flow-40c14), and detailed
routing finished each without a violation.

Where the read buses went
-------------------------

As in release 3.0, the placer put all 256 ``dout1`` capture registers in
the spine, beside their banks' port registers (``make spare-report``:
banks 0 to 3 at y 730 to 823 um, banks 4 to 7 at y 515 to 744 um), 410 to
730 um from their ``dout1`` pins. The read data therefore leaves each
macro's outer edge and reaches the spine through the channels or the
strip, not as one 128-bit bus along the outer channel as the plan drew it.
Which path each wire took was not traced; the global route has no edge
short of tracks, and detailed routing finished clean.

=========================  ===================  ===================
figure                     release 3.0          derivative
=========================  ===================  ===================
die (um)                   2,476.64 x 1,651.04  2,138.08 x 1,425.28
utilization (floorplan)    44.90%               60.20%
spine height               596.1 um             327.0 um
trial route of placement   7 edges over, 15%    5 edges over, 25%
global route, final build  24 over, none short  84 over, none short
=========================  ===================  ===================

Release 3.0's figures come from flow-40b2 (``make congestion`` on its
placement and the judge line of its global route). The layout pictures
are ``runs/compact_place.png`` (placement of flow-40c15) and
``runs/layout_compact.png`` (routed).

.. image:: compact_place.png
   :width: 600
   :alt: placement of the compact derivative

.. image:: layout_compact.png
   :width: 600
   :alt: routed compact derivative
