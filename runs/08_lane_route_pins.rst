Partition routing: scan enable, port budgets and pin widths
===========================================================

The partition was taken again from synthesis through detailed routing (commit e24385b for the partition's stages,
10 threads), after two fixes found on the way:

* The routed trial of record 06 had one net of 8,830 pins (``GRT-0002 Maximum degree: 8830``): scan enable. The
  functional constraints held it low by case analysis, so repair left its net unbuffered and shift mode would fail
  every slew and capacitance limit. The flow now reads the constraints with scan enable free (sign-off still holds
  it); placement buffers it, and the largest net at global route has 112 pins.
* The views of the partition after its tree were written with parasitics estimated before the clocks were
  propagated, so the clock wires had no load: the view's core insertion read 90 ps where the tree has 150 ps at
  the slow corner. Views now propagate the clocks first.

Global routing ended without overflow (5 min 29 s)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              232435        136960           58.92%             0 /  0 /  0
    M3              362355        197140           54.41%             0 /  0 /  0
    M4              276035        132283           47.92%             0 /  0 /  0
    M5              267492         44138           16.50%             0 /  0 /  0

Repair at global-route parasitics left ``lane_up`` 52 ps short. The stage had read the constraints without the
built tree, so its output budgets counted from an ideal clock; with the tree's mean arrival as reference, as
sign-off counts, the same path has slack. The routing stages now read the constraints with the tree built.

Detailed routing, markers after each iteration::

    iteration 0   21,277   15 min
    iteration 1    4,969   22 min
    iteration 2    4,284   21 min

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5   (iteration 0)
    EOL                  0   1046      0    217      0    229      0     21
    Metal Spacing       30    531      0   1089      0    705      0    210
    Rect Only            0      0      0      0      0      0      0    804
    Short                0   1960     71    655     21    534     32     90
    eolKeepOut           0   5514      0    847      0   1119      0     99

The markers of iteration 2 were read by type, layer and place:

* 411 of them are ``Rect Only`` on M5, all but nine at the north edge's pins (137 nets). The pins were 0.048 um
  wide; the kit's M5 width table allows 0.024, 0.12 and wider steps only, and the router's 0.024 um wire onto the
  middle of a 0.048 um pin leaves a T-shaped union. Those markers did not fall from iteration 1 to 2 and would
  not have cleared. Pins are now as wide as their layer's narrowest wire (M5 0.024 um, M7 0.032 um), at both
  levels.
* The rest gather in the middle columns of the partition (x 40 to 60 um, y 20 to 120 um: 246 markers in the
  worst 10 um tile), over the elastic buffer's read multiplexers, mostly end-of-line keep-out on M2 and spacing
  on M3 and M4. Placement is now routability-driven as well as timing-driven.

The run was stopped after iteration 2, and the partition runs again from its floorplan with both changes.
