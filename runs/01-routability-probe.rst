Routability of the first placement
==================================

The first placement of the full netlist (databases in
the development build's ``build/``) ended global placement short of the
placer's routability target::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1529
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

That figure is the placer's own wire density estimate, so we ran the global
router on ``3_place.odb`` in a scratch session before touching the placement.
It used the platform's layer adjustment of 0.25 on M2 to M7, without a clock
tree. FastRoute needed two extra iterations and ended with no overflow in 44
seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              822473        314012           38.18%             0 /  0 /  0
    M3             1193431        453522           38.00%             0 /  0 /  0
    M4              920010        314106           34.14%             0 /  0 /  0
    M5              928913        154192           16.60%             0 /  0 /  0
    M6              638525        126960           19.88%             0 /  0 /  0
    M7              642410         14353            2.23%             0 /  0 /  0
    Total          5145762       1377145           26.76%             0 /  0 /  0

The estimate is pessimistic for this block, because the south pin band and the
link distribution band stay well below the track capacity of M4 and M6. We kept
the placement settings (density 0.62, routability-driven) and judge routing
again at the flow's global route, after the clock tree and its repair buffers.

=================  ==========================
figure             first placement
=================  ==========================
placer congestion  1.15 (target not reached)
global route       0 overflow, 26.8% usage
=================  ==========================

Not checked here: clock nets, which had no tree yet, and the cells that the
tree and timing repair add.
