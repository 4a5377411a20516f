Slice model at 4-quad waves
===========================

The pick marks a list taken afresh as known from its kept link only when no read in the same cycle
replaces the link. Taking that condition out of the slice model gave no error at the model's sizes (model-3),
so only the slice bench's assertion held the case (kept-probe). With 3-quad waves no list is taken afresh
on a link kept from an earlier cycle in a cycle in which a read replaces it. We looked for sizes at which
the verifier stops on the variant while the model as written still passes within the five-minute limit.

Sizes tried (sizes-1)
---------------------

Every run kept the model's rules, 2 wave slots and 2 tiles, and set 4 quads a wave and the sizes below with
sed in a scratch folder. The variant ran on one thread, the model as written on 4. Every variant that
stopped did so on "known choice without its kept link", and every run of the model as written that ended
reported no error and hit every cover point.

.. list-table::
   :header-rows: 1

   * - quad slots
     - banks
     - streaming queue
     - write buffer
     - variant
     - model as written
   * - 8
     - 2
     - 2
     - 2
     - error, 142,767 states, 10 s
     - 9,764,060 states searched in 296 s, proof stopped at 900 s
   * - 7
     - 2
     - 2
     - 2
     - error, 173,920 states, 15 s
     - not run
   * - 6
     - 2
     - 2
     - 2
     - no error, 164,170 states, 31 s
     - not run
   * - 6
     - 2
     - 1
     - 2
     - no error, 146,346 states, 28 s
     - not run
   * - 5
     - 2
     - 2
     - 2
     - two cover points not hit, 15,818 states
     - not run
   * - 8
     - 2
     - 1
     - 2
     - error, 70,674 states, 5 s
     - not run
   * - 8
     - 1
     - 2
     - 2
     - error, 88,528 states, 7 s
     - not run
   * - 8
     - 2
     - 2
     - 1
     - error, 170,537 states, 13 s
     - not run
   * - 7
     - 2
     - 1
     - 2
     - error, 31,807 states, 2 s
     - 1,082,194 states, 145 s
   * - 7
     - 1
     - 2
     - 2
     - error, 88,773 states, 9 s
     - 803,790 states, 110 s
   * - 7
     - 2
     - 2
     - 1
     - error, 145,459 states, 12 s
     - 1,089,594 states, 115 s
   * - 7
     - 1
     - 1
     - 2
     - error, 21,221 states, 2 s
     - 638,190 states, 102 s
   * - 7
     - 2
     - 1
     - 1
     - error, 42,102 states, 3 s
     - 878,438 states, 102 s
   * - 7
     - 1
     - 1
     - 1
     - error, 20,718 states, 1 s
     - 525,410 states, 61 s

The liveness proof runs on one thread and takes most of each run: at 8 slots and 2-deep queues it proved
about 6,000 states a second, so it would have needed about half an hour. We took 7 quad slots with a
one-deep streaming queue and write buffer as ``slice_deep``. It keeps 2 banks, so a quad's write and the
drain still meet in one cycle. With one bank the drain gives way in every cycle in which a quad enters
(model decision S1). The same sizes with a 2-deep streaming queue took 13 s more and were left out, to
keep the addition under two minutes.

Result (model-4)
----------------

``make model`` at 36a9f38 with ``build/model`` emptied first, on 4 threads:

::

  messages: passes, 10702116 states, 30176712 rules fired in 119s.
  slice: passes, 336734 states, 4338752 rules fired in 43s.
  slice_deep: passes, 878438 states, 9408640 rules fired in 101s.
  slice_deep_replaced: fails as it must, Assertion failed: build/model/slice_deep_replaced.m:646.5-99:
    known choice without its kept link, after 18 rules of its trace

The other seven variants stopped on their named errors as in model-3. The whole took 335 s (real), and
``slice_deep`` with its variant about 113 s of it, compiles included. Memory was not measured.

.. list-table::
   :header-rows: 1

   * - run
     - models
     - variants
     - whole
   * - model-3
     - ``messages`` 150 s, ``slice`` 54 s
     - seven
     - 315 s
   * - model-4
     - ``messages`` 119 s, ``slice`` 43 s, ``slice_deep`` 101 s
     - eight
     - 335 s

The variant's target was seen to fail on bad inputs with the make include of 36a9f38, each case in a
separate build folder:

- deep-check-1, the edit on ``slice`` (``slice_deep_replaced_MODEL=slice``): the verifier ended with status
  0, not on an error, after 79 s on one thread.
- deep-check-2, a wrong error name (``quad read from a free slot``): the target failed on "known choice
  without its kept link", not on the name given.
- deep-check-3, a misspelt constant in ``slice_deep_SIZES`` (``QUAD_SLOT=7``): "slice_deep: no constant
  QUAD_SLOT to set".

Left unchecked: the 8-slot sizes with 2-deep queues, whose proof did not end, and waves of more than four
quads.
