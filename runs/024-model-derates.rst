Run 024: the slice's timing models leave out the on-chip variation
==================================================================

Sessions of their own on run 020's routed slice (``6_final.odb`` and its
SPEF, FF Liberty, the views' SDC), two threads, beside the top's run 023.

What was seen
-------------

Flat timing of run 019 read the link inputs into the slices at -6.7 ps of
hold, where the top on the slice models read +23.7 ps. The slice alone,
at FF with its own constraints, times the worst hold path from
``p0_rx_data[0]``:

::

    0.9   70.4 ^ p0_rx_data[0] (in)
   ...
          209.1   data arrival time
   81.0 ^ u_port0.u_rx_link.fifo_wr_data[32]$_SDFFCE_PN0P_/CLK
  100.0  181.0   clock uncertainty
   -4.5  176.4   library hold time
          32.7   slack (MET)

The model's arc for that pin is ``hold_rising`` -74.35 ps (rise) and
-81.52 ps (fall). From the path, the pin's constraint, without the
uncertainty that the top adds, is 81.0 - 4.5 - (209.1 - 70.4) = -62.2 ps:
the model is 12 ps easier than the slice.

Cause
-----

Timed again in the same session with every derate set to 1, the pin's
constraint is -74.353 ps (rise) and -81.520 ps (fall), the model's own
figures to the last digit. ``write_timing_model`` leaves
``set_timing_derate`` out (a known limit of the tool, OpenROAD issue 4359),
and the top does not derate a check arc, so the slice's 5% on its clock
tree and its data paths is lost at the top on every setup and hold arc.

Fix
---

``flow/common/model_derate.tcl`` times each arc's pin to the arc's clock
with the SDC's derates and without them, checks that the underated figure
is the model's own, and moves the model's figure by the difference. Both
levels' model stages call it. On run 020's slice at FF:

::

    model derates: 798 setup and hold arcs, 1596 figures moved, at most 32.1 ps;
    8 under set_max_delay moved by the difference alone

It took 7 minutes for the corner. All 790 arcs outside ``set_max_delay``
matched the model within 0.5 ps without derates. Examples:

.. list-table::
   :header-rows: 1

   * - arc
     - model as written
     - with the derates
   * - hold of ``p0_rx_data[0]``, rise
     - -74.4 ps
     - -63.2 ps
   * - setup of ``p0_rx_valid``, rise
     - 385.5 ps
     - 411.6 ps
   * - hold of ``core_rst_n``, rise
     - 94.2 ps
     - 111.5 ps

``make model-derate-negative`` writes a model with its first hold figure
5 ps off and shows the step stop on it::

    stopped as it must: model_derate_arcs: hold of core_rst_n rise to
    core_clk is 99.211 in the model and 94.211 timed without derates

What it decided
---------------

The models that the top has read since run 011 were up to 32 ps easier on
each setup and hold arc into the slices than the slices themselves. The
step is in the flow from this commit on. It was not built into run 023,
which had passed its repair stages on the old models when the cause was
found, so run 023's top and its flat timing still rest on models without
the derates, and the next build of the views moves the top's figures.
