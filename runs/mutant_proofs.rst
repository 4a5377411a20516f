Surviving control mutants of the top: mproof-1
==============================================

The sign-off runs of releases 1.0 to 1.2 leave three control mutants of the top alive that no test kills.
Their README entry rested on reasoning that no run had shown. Mproof-1 (8852c94) proves each of them equal to
the RTL wherever the unit reads the changed logic, with the MBIST enable low.

What each mutant changes
------------------------

The descriptions in the command's mutant list name a source line, so we read each mutant in the mutated
netlist of the release 1.2 run (``signoff/export_unit/mutants/mutated.v``, selected by ``on[96]``,
``on[99]`` and ``on[108]``).

.. list-table::
   :header-rows: 1

   * - mutant
     - what the netlist does
     - where it could show
   * - 96
     - the write enable that shifts slice 1's notice entry 1 into entry 0 loses its core reset term, so
       entry 0 keeps a notice that has just been taken
     - ``note_*`` of slice 1 while ``note_valid`` is low, and entry 0 while a second notice waits
   * - 99
     - ``notice_live`` of slice 2's entry 0 reads 0 in the lane head's notice hold
     - slice 2's lane pop, while a notice waits with ``note_ready`` low
   * - 108
     - entry 1 of slice 2's lane takes port, wave and tile of entry 2 in every cycle without a push into
       it. Fresh, slot and drop keep the real pop
     - the record check while the entry is fresh, and the notice hold when it reaches the head

The netlist reading of 96 is neither of the two readings that mut96-probe tried (entries cleared in every
cycle, or kept through reset). Each mutant's sed script in ``tb/formal/`` applies exactly this change to a
copy of the module in ``build/formal/mutants/``.

How the proofs work
-------------------

All three rest on one fact: no notice waits while its slice's ``note_ready`` is low. The slice clears
``note_ready`` in reset and otherwise registers ``!test_en``, its registered ``mbist_en`` qualified by
``pins_live``. We model these three pin samples and the ready register in ``slice_note_ready.sv``, next to
the lines of ``export_slice.sv`` that they copy. Each miter runs the RTL and the mutated copy on the same
inputs and proves by k-induction:

- ``notice_live`` is low in every cycle after the first, at every slice and entry,
- the outputs are equal where the unit reads them. The slice uses ``note_*`` only under its registered
  ``note_valid``, and the crossbar reads ``notice_wave`` only together with ``notice_live``. The crossbar
  miter compares every output but the payload (``in_color``, ``in_mask``), and also ``queue_push``,
  ``queue_pop`` and ``grant``. With ``queue_count``, which its invariants hold equal, these are the only
  signals besides the inputs that the payload registers read.

The environment makes these assumptions, and no others:

- core reset is asserted in the first cycle and free after it,
- the MBIST enable at the slices' pins is low,
- each slice's ``note_ready`` is the register of ``export_slice.sv`` (RESET, PIN REGISTERS, QUALIFIED
  VALIDS and INPUT READY sections) with ``rst_n`` tied to ``!core_reset`` as in ``export_unit.sv``,
- every other input of the tracker and the crossbar is free: launches, retirements, wave table answers,
  ``note_room``, ``launch_enable``, ``mbist_hold``, the ports' holding registers and records,
  ``launch_done`` into the lanes, ``mbist_own`` and the slices' ``in_ready``.

``proof-notice-mbist`` checks the fact itself across MBIST runs. It runs the tracker under the real
``unit_mbist_ctrl``, whose ``mbist_hold`` stops the tracker's launches and whose ``mbist_en`` drives the four
``note_ready`` models. ``unit_idle`` is registered from the tracker's idle flag and the absence of a launch
transfer, as ``export_unit.sv`` and ``unit_events.sv`` build it, with the other blocks' terms free. The TAP
request, the fail bits and the tracker's other inputs are free, and core reset is as above.

With the MBIST enable free, ``note_ready`` can fall while a notice waits, and each miter must then fail on
its output compare. With the tracker's ``mbist_hold`` free, launches go on during a run and
``proof-notice-mbist-nohold`` must fail. The crossbar's own notice check (``unit_crossbar.sv``, NOTICE QUEUE CHECK) is taken out
of those two tasks, because it fails first.

Results
-------

Each target ran on one thread, at most four at a time.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``proof-mutant-96``
     - proved, k-induction at depth 2
     - 64 s
   * - ``proof-mutant-99``
     - proved, k-induction at depth 2
     - 15 s
   * - ``proof-mutant-108``
     - proved, k-induction at depth 2
     - 11 s
   * - ``proof-notice-mbist``
     - proved, k-induction at depth 2
     - 1 s
   * - ``proof-mutant-96-mbist``
     - trace, ``outputs_equal`` fails at step 6, as required
     - 313 s
   * - ``proof-mutant-99-mbist``
     - trace, ``outputs_equal`` fails at step 4, as required
     - 7 s
   * - ``proof-mutant-108-mbist``
     - trace, ``outputs_equal`` fails at step 7, as required
     - 102 s
   * - ``proof-notice-mbist-nohold``
     - trace, ``notice_quiet`` fails at step 21, as required
     - 40 s

The sby summaries of the four proofs all read::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.

and the failing cases, for example::

    summary:   failed assertion tracker_miter.outputs_equal at tracker_miter.sv:217.7-217.60 step 6
    summary:   failed assertion notice_mbist.\g_slice_check[0].notice_quiet at notice_mbist.sv:154.9-154.53 step 21

The trace of ``proof-mutant-96-mbist`` raises the MBIST enable in cycles 1 and 2 and launches two waves for
slice 1 in cycles 2 and 3. Their notices wait while ``note_ready`` is low, and when it rises in cycle 5 the
head leaves. The RTL then shows the second notice on ``note_*`` with ``note_valid`` high, and the mutant the
first one again.

In the trace of ``proof-mutant-99-mbist`` a launch for slice 2 is accepted in the cycle in which the MBIST
enable rises. Its notice is queued two cycles later, when slice 2's ``note_ready`` has fallen, and the
lane head holds an export of the same wave. The RTL holds the head and the mutant pops it.

Before the payload was left out, a first harness compared ``in_color`` and ``in_mask`` under ``in_valid``
and the live queue entries. It proved 99 and 108 with induction of length 2 in 6.6 and 5.3 minutes of
solver time, and with length 1 it did not finish in 15 minutes. That harness was not committed.

What is not covered
-------------------

- MBIST runs inside the miters. ``proof-notice-mbist`` proves the fact under all three across MBIST runs
  of the real controller (launches stop at ``mbist_hold``, and ``unit_idle`` is registered from the
  tracker's idle flag, its other terms free), and with ``mbist_hold`` free it fails. The miters themselves
  hold the MBIST enable low, so the step from that fact to equal outputs during MBIST is argued, not run.
- Scan shift, in which the flops take any value.
- The payload registers, which are covered only by the argument above: the make rule checks that no edit
  touches a line that names color or mask, and every entry that holds an export is pushed after the first
  reset, when the compared controls already agree.
- The sign-off command still counts the three as survivors, since it knows nothing of these proofs.
