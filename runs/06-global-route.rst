Global route
============

Global route ran on the tree of run 05 with the platform's layer adjustment
of 0.25 and no change to placement. It needed two extra iterations and left no
overflow in 59 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              821784        343711           41.82%             0 /  0 /  0
    M3             1193431        488040           40.89%             0 /  0 /  0
    M4              920010        318868           34.66%             0 /  0 /  0
    M5              928913        169470           18.24%             0 /  0 /  0
    M6              638525        146496           22.94%             0 /  0 /  0
    M7              642410         14615            2.28%             0 /  0 /  0
    Total          5145073       1481200           28.79%             0 /  0 /  0

The 16,300 cells that the tree and both repairs added raised the usage of M2 and
M3 by about 3 points against the probe of run 01. The south pin band, the link
distribution band and the SRAM channels need no layer change or blockage.

Repair with global route parasitics fixed 51 setup endpoints and added 742
hold buffers. The slack at both corners after it::

    [INFO FLW-0944] slow setup: worst slack 0.7 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack 6.7 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 259.1 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 4.7 ps, total negative slack 0.0 ps

=========================  ==============  ====================
figure                     after the tree  after global route
=========================  ==============  ====================
setup WNS (slow)           -7.9 ps         +0.7 ps
hold WNS (slow / fast)     +5.0 / +4.7 ps  +6.7 / +4.7 ps
clk latency (slow)         271 to 397 ps   281 to 416 ps
clk latency (fast)         161 to 251 ps   168 to 270 ps
overflow                   not routed      0
=========================  ==============  ====================

The stage took 17 minutes, 6 of them in timing repair. Detailed routing
started from ``5_1_grt.odb`` in the development build's ``build/``.
