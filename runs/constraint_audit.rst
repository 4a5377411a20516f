Top: the constraint audit
=========================

The sign-off command's ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` checks read one constraint
audit a mode, run in the timer at SS over the routed database, its parasitics and the slice's slow timing
view. On the release layout (route-14) the audit of each mode finishes in about half an hour and all four
checks pass. The conclusion further down, that the audit cannot finish at the top, was drawn on route-9's
layout (signoff-top-4) and did not hold for the released one. The measurement was made again on route-14
(audit-probe-14) and the two are compared below.

Route-9 against route-14
------------------------

audit-probe-14 is ``make audit-probe`` over the database and SS parasitics of the recorded partial run of
the four checks on route-14 (record-audit), with the same load, the same four inputs and two outputs, and
the same counts as audit-probe on route-9. The timer ran on one thread, as the audit does.

.. list-table::
   :header-rows: 1

   * - step
     - route-9 (audit-probe)
     - route-14 (audit-probe-14)
   * - first full timing update
     - 151 s
     - 60.0 s
   * - clock infos / tags / tag groups
     - 17,408 / 39,944 / 28,974
     - 17,588 / 40,304 / 30,440
   * - paths held by the timer
     - 37,658,055
     - 2,646,058
   * - census, clk to clk
     - 44.4 s (19,906 ends)
     - 3.6 s (20,086 ends)
   * - one input port, ``-from`` (``exp0_color[3]``, ``exp0_valid``, ``rb0_ready``, ``launch_valid``)
     - 6.7, 9.1, 11.1, 9.0 s
     - 0.80, 0.79, 0.66, 0.61 s
   * - one output port, ``-to`` (``rb0_color[3]``, ``exp0_ready``)
     - 0.01 s or less
     - 0.02 s or less
   * - paths held, pessimism removal off
     - 849,280
     - 854,128
   * - one input port, pessimism removal off
     - 0.15 to 0.20 s
     - 0.15 to 0.18 s

The clock infos and tags are nearly the same, since both tops clock about as many registers through a tree
of the same depth. What changed is the number of paths that the timer keeps with clock path pessimism
removal on, which fell by a factor of 14, and each port's trace with it. The trace still walks every path
that the timer holds, as found on route-9, but there are far fewer of them.

The change that explains this is fca263c, which rebuilt the ingress and the crossbar after route-9. On
route-9 each slice's grant was decided in the same cycle as the data move, from every port's holding
register, skid flag, tile and wave-table record lookup. The grant selected the 300-bit data of four ports
into each slice's lane queue, so every data bit of the queues was reached from all the registers behind the
grant, and the timer kept a path at each of those bits for each launching register's clock path that lay
within the removable pessimism. Since fca263c the grants are decided a cycle ahead and registered, so each
data mux is selected by a few grant registers, and a data bit carries the paths of its own source
registers and of those. The pessimism-free counts, which hold one path per clock and edge, are the same on
both layouts, as expected when the logic's size is unchanged. Route-9's database is no longer on the
machine, so the per-bit counts of the old crossbar were not measured; the explanation rests on the RTL
change and the two totals.

The audits in record-audit
--------------------------

record-audit is ``signoff run signoff/export_unit.toml --only clocks,sdc,constrained,exceptions --record``
in a clean clone of 80a68c4, with nothing stopped from outside. Its build folder holds the release layout,
which ``make gds`` rebuilt at 376072a (rebuild-rel) with the same final DEF as release 1.0 (SHA-256
``df253fdb...`` for the top and ``96892d66...`` for the slice, in runs/release.rst).

Both passes over every port ran to their end in each mode, one mode at a time, at SS on one thread each.
The machine carried other runs at the same time (a load of about 11 on 15 cores).

.. list-table::
   :header-rows: 1

   * - mode
     - audit, by the machine's clock
     - length
   * - function
     - 15:52:21 to 16:29:36
     - 37.3 minutes
   * - MBIST
     - 16:29:38 to 17:13:29
     - 43.9 minutes
   * - shift
     - 17:13:31 to 17:52:22
     - 38.9 minutes

The four checks pass, with the run's figures ``timed_endpoints=61079 exceptions=49
excepted_endpoints=9235 max_delays_ns=8``::

    PASS  exceptions   3 of 3 items passed, 10409 s
    PASS  clocks       33 of 33 items passed, 10409 s
    PASS  constrained  26 of 26 items passed, 10409 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n, trst_n
    PASS  sdc          31 of 31 items passed, 10419 s

The whole partial run took 174 minutes, because the command takes the audits one at a time after the timing
of every mode and corner. A ``make signoff`` in a clean clone of 376072a (signoff-376072a) had already
seen the same four checks pass with the same figures, its audits taking 28, 30 and 32 minutes.

The four 'tool:' rows were removed from ``signoff/pending`` (80a68c4), and the figures were written to
``runs/signoff.csv`` (1ad1977).

The earlier measurement follows as it was made on route-9.

Route-9 (signoff-top-4)
-----------------------

In signoff-top-4 (route-9) the audit of function mode had traced 190 of the top's 2,627 ports after
45 minutes and was stopped. At the slice the same audit takes about 0.5 s a port.

What the audit does
~~~~~~~~~~~~~~~~~~~

Its script and log are in the run's ``timing/MODE/SS`` folder. After the census between each two clocks
(every endpoint, from all registers of a clock) it traces each port on its own, once before the path
exceptions are applied and once after, with one ``find_timing_paths -from PORT`` for each input and one
``-to PORT`` for each output. An early run traces the bits of a bus together, which is why the early run on
the synthesized top finished in 99 s.

Measurement
~~~~~~~~~~~

We loaded what the audit loads in a timer session of our own (one thread): the SS libraries and the slice's
slow view, the database and SS parasitics of signoff-top-4, and the function mode's constraints with the
path exceptions held back, as in the audit's first pass. Then we timed the census and single ports.

.. list-table::
   :header-rows: 1

   * - step
     - top, as signed off
     - top, path pessimism removal off
     - slice (its own run's database)
   * - first full timing update
     - 151 s
     - 24 s
     - 35 s
   * - clock infos / tags / tag groups
     - 17,408 / 39,944 / 28,974
     - 14 / 5,160 / 93
     - 13,416 / 28,224 / 24,392
   * - paths held by the timer
     - 37,658,055
     - 849,280
     - 4,928,831
   * - census, clk to clk (19,906 ends)
     - 44.4 s
     - not timed
     - not timed
   * - census, each other clock pair
     - 6.8 to 8.7 s
     - not timed
     - not timed
   * - one input port, ``-from`` (``exp0_color[3]``, ``exp0_valid``, ``rb0_ready``, ``launch_valid``)
     - 6.7, 9.1, 11.1, 9.0 s
     - 0.15, 0.19, 0.20, 0.17 s
     - about 0.5 s a port (the command's own run)
   * - one output port, ``-to`` (``rb0_color[3]``, ``exp0_ready``)
     - 0.01 s or less
     - 0.00 s
     -

Reading the input delays from the clock alone instead of the reference pin (``-clock clk`` with no
``-reference_pin``) changed nothing: 8.5, 11.9, 12.1 and 7.8 s for the same four inputs, and the same tag
count. The constraints' exceptions were held back throughout, so no exception multiplies the searches. The
audit's facts file from signoff-top-4 holds no loop. ``report_disabled_edges`` on route-9 lists, in every
mode, only arcs that the mode's constants disable (96,596 to 97,368) and the library's preset and clear arcs
(1,680), and no loop cut.

Cause
~~~~~

Each input port's trace costs as much as a walk over every path that the timer holds, whatever the size of
the port's own cone: ``exp0_color[3]`` reaches two register pins and still took 6.7 s. With clock path
pessimism removal on, the timer keeps a clock info for each launching register's clock path (17,408 at the
top) and keeps every path that lies within the removable pessimism of the worst at its pin. At the top the
clock reaches the registers through about 350 ps of tree at SS, against about 160 ps in the slice, so that
window is about twice as wide, and the timer holds 7.6 times the slice's paths. Without pessimism removal the
same traces take 0.15 to 0.20 s.

The design and its constraints hold nothing that the audit trips over: no loop, no input ahead of its
reference pin, no exception that multiplies searches. The time goes into the command's own method of
tracing each of the 1,326 data inputs alone through a full filtered search. At about 9 s a port, each pass
of a mode takes about 3.3 hours, and the two passes of the three modes about 20 hours, beyond the time-out
that ``patience`` could reasonably give and beyond any session. The four rows therefore start with 'tool:'.

Stand-in
~~~~~~~~

- The command's early run on the routed top (``--early build/export_unit/final.def``), which reads the same
  constraints in every mode and corner with ideal clocks and no parasitics, and traces each bus together.
  On route-9 with the shift constraints of this pass it passes ``sdc`` (31 of 31), ``constrained`` (26 of
  26) and ``exceptions`` (3 of 3) in 745 s, noting that ``presetn``, ``rst_n`` and ``trst_n`` are timed by
  ``set_max_delay`` alone, with no port budget (early-top-route9).
- The flow's ``check_setup`` in every mode on the routed top, with both corners' parasitics. Before this
  pass, shift mode listed seven endpoints with no check: ``u_slice0/rst_n`` to ``u_slice3/rst_n``, the APB
  side's synchronizer of the core reset (``u_control.u_apb_bridge.u_core_reset_sync.meta``) and the two
  ``settle[0]`` registers of the MBIST controller and the register file. Each is reached in shift only from
  ``rst_n``, through the core reset synchronizer's test bypass, and ``rst_n`` had only a ``set_max_delay``
  there. The shift constraints now time ``rst_n`` as an input of the shift clock (2 ns of the 10 ns period,
  minimum 0) and keep the 5 ns bound on every path from the pin, so that the APB side's synchronizer is not
  held to the one-period bound between the clocks. ``check_setup`` then lists only the 30 inputs that the
  interface leaves unread, in every mode, and every path through ``rst_n`` in shift meets setup and hold
  (worst hold +151.8 ps at FF).
- Flat timing (runs/flat_timing.rst) for the clock arrival part of ``clocks``.

The audit in signoff-top-5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signoff-top-5 (route-12, cb3fa5a) ran the audits one mode at a time. The shift audit finished in 39
minutes, both passes over every port, since scan shift holds ``scan_en`` at 1 and the timer then keeps far
fewer paths. Its facts name only ``presetn`` and ``trst_n`` as inputs without an input delay, which the
constraints bound by ``set_max_delay``; ``rst_n`` now has its delay on the shift clock. The MBIST and
function audits were stopped after about two minutes and one minute, so that the run could report the
rest, and the four checks stayed open on their tool rows.
