Clock tree and global route on the placement of run 4
=====================================================

Run 6 took the RTL of 4304470 through ``make route`` in the main build folder, with the clock-tree stage of fd6e74f (leaf splitting and clock-gate balance buffers). It stopped at global route. Two probes on copies of its databases then located the cause.

Placement and clock tree
------------------------

Placement repeated run 4 exactly at 8 threads (WNS -0.52 ns, TNS -4.05 ns at ss). The clock-tree stage took 3 minutes::

    cts: 26 stray flops moved to leaves
    cts: 211 leaves split, 225 leaf buffers moved to their pins
    cts: 25 buffers put ahead of early clock gates
    worst slack max 0.06
    worst slack min 0.10

Repair after the tree met setup with 63 ps to spare (29 cells resized, one buffer) and inserted 249 hold buffers for a hold margin of 0.10 ns, against 354 in run 5.

Global route
------------

Global route ended with 18 overflows after 100 congestion iterations (28 minutes), and the stage stopped::

    met2   417195  139031  33.33%   0 / 1 / 3
    met3   433879  147139  33.91%   1 / 0 / 13
    met4   293099   45645  15.57%   0 / 1 / 2
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay in the routing tile row from 510.6 to 517.5 um, on ``dout1`` nets of the south row (vertical capacity 0 or 1 a tile). The south row's port-1 edge at 511.74 um enters that row by 1.14 um. The north row's port-1 edge enters its tile by 0.42 um and showed none.

Probe
-----

A copy of the clock-tree database had the four south macros moved down by 8 rows (21.76 um), so that their port-1 edge enters its tile by 0.08 um, and was routed with 10 congestion iterations. The tile row over the new edge (489.9 to 496.8 um) had no overflow. The probe's other 1,800 overflows lie under the moved macros, where the placed cells were left. It shows only that the edge tile is freed.

Fix
---

``flow/floorplan.py`` now searches 15 rows on each side of each row's target and puts the port-1 edge at most 0.5 um into its tile (0.3 um aimed for). With the outline fixed at RTL freeze this gives the rows at 92.48 and 1234.88 um, edges 0.08 and 0.22 um into their tiles. ``scripts/check_floorplan.py`` holds the edge to 0 to 0.5 um and the outer channels to 75 to 115 um (the south one is now 81.6 um).

Not run
-------

Detailed routing was not started on this placement.
