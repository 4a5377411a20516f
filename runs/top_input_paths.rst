Top: input ports deep in the arbitration
========================================

Place-1 (commit e99a9fe) placed the top at 1 GHz and missed setup by 261.8 ps (TNS -900 ps, 4 endpoints). Every
failing path ran from a slice's ``in_ready`` across about 300 um of strip, through the round-robin grant, to
``expN_ready``::

    u_slice0/in_ready -> grant -> exp0_ready     slack -262 ps
    in_ready arrives 258 ps (scan flop and port buffer), strip buffers 135 ps, grant logic 320 ps

The output budget leaves 420 ps after the flop, so no buffering could close it. The RTL (commit 3d6d6b0) then
chose grants and lookups a cycle ahead and held them in flops, with a two-entry queue of granted exports per
slice. Place-2 missed by 222.7 ps, now on different paths:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``u_slice3/scan_out`` to ``scan_out[24]``
     - -222.7
     - a slice's chain end crossed 744 um to the west edge under the functional budget
   * - ``exp3_valid`` to ``g_port[1].u_ingress.room``
     - -134.4
     - 14 gates from an input through the next-cycle grant of every port
   * - ``launch_valid`` to ``u_tracker.launch_ready``
     - -101.5
     - the accept fed the whole admission computation
   * - ``rst_n`` to ``rb3_valid``
     - -68.1
     - the reset gate of the port handshakes is 700 um from the west edge

Fixes (commits 14d7d47 and 6e0efb8): the export pins load only the holding register and a new skid register,
and grants are decided from the holding registers; ``launch_ready`` selects between two precomputed values with
the accept; each slice's chain end is ANDed with ``test_mode``, so that ``scan_out`` is constant in function;
``rst_n`` is bounded by two core periods, since it has no cycle relation to ``clk``. Synthesis of the fixed RTL
shows no input-to-register path below +338 ps; the uncontended head latency stays 7 cycles and the longest
measured by the bench is 12 (``+test=hotspot``).

Not yet seen: a placement of the fixed RTL. The top's global route then stopped on congestion
(top_congestion.rst), which the same run also has to clear.
