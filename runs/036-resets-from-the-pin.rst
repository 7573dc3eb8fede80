Run 036: resets that act from the pin, and the slice rebuilt on them
====================================================================

Why
---

Three faults of A0's RTL lost or corrupted data on legal input. A core
reset of 2 to 4 core cycles took effect only after its pin had risen, since
``rpm_reset_sync`` sampled the raw pin into two flops and the top and the
slice registered the result twice more: ``s_axis_tready`` took a header beat
after the release and the payload as a new request, and ``m_axis_tvalid``
stayed high while the pin was low. A 2-cycle register reset left ``rvalid``
or ``bvalid`` high in the first cycle after it. A timeout decided while
TIMEOUT was 0 fired as soon as TIMEOUT was set again. The bench judged a
core reset only from 20 ns after its pin, so none of it failed.

What changed
------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ``6c3dadc``
     - both synchronizer flops cleared from the raw reset, released on the
       clock; the top's registered copies of the core reset and the slice's
       boundary register cleared with the synchronized reset; the timeout
       decision set only while TIMEOUT is not 0 and dropped when TIMEOUT
       changes; the scan swap and floorplan check leave the flops with an
       asynchronous clear out of the chains by name
   * - ``78bb64f``
     - the bench counts each reset's edges from its pin and holds the ports
       to the latency table of the interface specification (section Clocks
       and resets); cases ``short_core_reset``, ``short_register_reset``
       and ``timeout_zero_lapse``, each failing on ``8c668a5`` and passing
       on ``6c3dadc``
   * - ``1db3882``
     - ``repair_tie_fanout`` after global placement at both levels: the
       routed ECO stopped on a TIEHI that tied the new flops' set pins
       across the slice (``_41369_ ... drives a slew violation and has no
       faster flavour``)
   * - ``55fe408``
     - the timing-model derate step reads the recovery and removal arcs of
       the clears, which have a rise constraint only (it stopped on 6 of
       798 arcs)
   * - ``e5a51f1``
     - a request that the link was down for before its last beat is
       flushed, not sent after the link is up again
   * - ``2ae9a0c``
     - the raw resets bounded to the synchronizers' clears only (the old
       bounds to the first stages' inputs matched no path)
   * - ``229785a``
     - the bench waits until every port is up before each ``reset_cases``
       phase that sends requests, with time limits on its waits
   * - ``84bdfdc``
     - each scan input port gets a buffer at stitching (sign-off's
       ``port_buffers`` found ``scan_in[1]`` meeting a flop directly)

The flush fault
---------------

With the link reset acting from its pin, the slice bench's ``link_resets``
run failed: a 5-link-cycle link reset fell while request 314's beats were
still arriving, its descriptor was queued 16 core cycles after the link
was up again, and it was sent; its transaction never took its link-reset
completion and the port stayed busy. The interface specification flushes
every packet that arrives while the link is down, so the tag stripper now
marks such a request and the Tx buffer flushes it. A variant that also
marked a request whose last beat came while the link was down hung the
top bench's ``reset_cases``: the bench started eight held-answer requests
per port while the ports were still in their reset handshake, a flushed
request never reached the device, and the bench waited without a limit.
The design met the specification there; the bench now waits for every
port to be up and bounds its waits (``229785a``).

Checks on the RTL
-----------------

``signoff run signoff/rpm_top.toml --only lock,design,bench,coverage -j 6``
at ``e5a51f1``: bench 23 of 23, coverage 5 of 5 (749 points, 3 left out by
the listed exclusions). Mutants (``--only mutants -j 3``): 2 of 2 items
pass; the two survivors are those listed before (``rpm_dn_staging.sv``
line 285 and ``rpm_tx_unpack.sv`` line 42).

The slice
---------

``make route-slice views-slice`` from synthesis, at the flow's pinned eight
threads, three times: the first stopped at the routed ECO on the TIEHI, the
second was signed off and failed the slice bench's ``link_resets`` run and
``port_buffers``, and the third (flow at ``84bdfdc``) rebuilt from stitching
after the scan input buffers. Its router took five iterations (9,731,
1,021, 579, 12 and 0 violations).

::

    final      corner   setup WNS  setup TNS   hold WNS   hold TNS
    final      SS            84.2        0.0        5.3        0.0
    final      FF           375.2        0.0        8.3        0.0
    final: 34809 cells (1191 clock tree, 6655 hold buffers, 1917 other buffers), 8 macros, 5336.7 um2 of cells
    PASS scan chains: 8 chains of 594 to 946 flops, one clock each, all 6862 scan flops chained, 9 flops with an asynchronous clear left out
    PASS spare share: 1010 of 38690 instances, 2.61% (at least 2%), 202 scan flops, kinds AO22x1 AOI21x1 INVx1 NAND2x1 NOR2x1 OAI21x1 SDFHx1

``signoff run signoff/rpm_slice.toml --record -j 5`` (configuration at
``d6190fb``)::

    OPEN  clocks       20 of 22 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 1131 s
    SIGNOFF OPEN rpm_slice (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (``signoff``)
     - run 020
     - run 036
   * - setup WNS at SS
     - +97.3 ps
     - +84.2 ps
   * - hold WNS at FF
     - +7.0 ps
     - +5.1 ps
   * - port skew, func SS core clock
     - 41.7 ps
     - 36.4 ps
   * - register clock pin slew at TT (limit 60)
     - 57.3 ps
     - 60.7 ps, ``u_port0.u_rx_fifo.rd_eop``
   * - static drop
     - 1.35%
     - 1.35% (8.5 mV), 46.7 mW
   * - utilization
     - 57.1%
     - 57.1%
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 100%
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%

Two checks failed on the way and were mended in the flow: ``rtl`` read
``core_rst_n`` as clearing registers only asynchronously where the design
file called it synchronous (``d6190fb``), and ``port_buffers`` found
``scan_in[1]`` on a flop with no buffer (``84bdfdc``). The clock pin slew at
TT stays open, 0.7 ps over on one pin (``signoff/pending``): the routed ECO
reads SS and FF only, and a faster flavour of the pin's leaf buffer was not
tried.

Not run: ``make signoff`` from a clean checkout, and a second build
compared with this one.
