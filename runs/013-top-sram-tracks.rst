Run 013: the top's SRAM pins on M4 tracks
=========================================

Run 012 stopped in the first pass of detailed routing at pins of three of
the top's six SRAMs (DRT-0255). This run tried the cause found since.

Cause
-----

The SRAMs' signal pins are M4 stubs, 24 nm high, every 144 nm along the
side edge, the lowest centred 60 nm above the macro's edge. The kit's M4
tracks lie at 12 nm plus multiples of 48 nm. The top placed its SRAM row on
the row grid alone (y = 237.870 um, 881 rows of 0.27 um), so every pin
centre stood 30 nm off an M4 track (first pin at 237.930 um). The slice
snaps its macros to 2.16 um, a multiple of both the row height and the M4
pitch, and its SRAMs route cleanly. The 2.16 um keep-out of run 012 had
moved the row to 236.790 um, still 6 nm off track, which is why it failed
in the same way.

Fix
---

The SRAM row now snaps to 2.16 um (``sram_y_grid``, flow at ``4ff2adb``):
y = 237.600 um, with every pin centre on a track. ``make
check-sram-tracks-top`` reads the macro placement and passes all 1,248
signal pins of the six SRAMs; with the SRAMs moved one row up it fails
on all 1,248 (``check-sram-tracks-negative``).

Run
---

The top was built from floorplan to detailed routing on interim slice
views: the routed slice's abstract (the same file as the final one) and
timing models written from the slice's database after repair, before
global routing. The timing figures are therefore estimates for judging
the run and are not compared with run 012.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS, SS / FF
     - grant loop at SS
   * - clock trees (core_clk flops 450.9 to 637.4 ps at SS)
     - -360.0 / -29,139.9 ps
     - -653.4 ps
     - +374.1 ps
   * - repair after the trees
     - -14.6 / -14.6 ps
     - +15.1 / +3.7 ps
     - +324.8 ps
   * - global route and its repair (extra iterations, no overflow)
     - -75.2 / -149.6 ps
     - +18.8 / +4.1 ps
     - +275.0 ps

Detailed routing then ran through its first iteration with no DRT-0255,
where run 012 had stopped at about a third of it:

::

    [INFO DRT-0199]   Number of violations = 21015.
    [INFO DRT-0195] Start 1st optimization iteration.

The fix went into the top's flow, and the top was rebuilt on the final
slice views (run 014).
