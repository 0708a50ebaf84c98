Verification
============

The engine is verified at its ports by one self-checking testbench,
``isolation_engine_tb`` (``tb/isolation_engine_tb.sv``), against a reference
model written from the specification (``model/isolation_model.sv``). The
bench instantiates ``isolation_engine`` as ``dut`` with its default
parameters, drives only its ports and looks only at its ports. Every run ends
with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with an
``$error`` for each mismatch.

Reference model
---------------

The package ``isolation_model_pkg`` holds two classes. ``isolation_settings``
contains every field of the chain and converts to and from the 2,424-bit
chain image. ``isolation_model`` takes the settings and one event of 48 x 24
tower words and returns the eight candidates exactly as the specification's
function defines them: masking, seeds and their ranking, the first
``2 x LANES`` seeds, window sums, median, eta and ET bins, the isolation test,
the candidate format and the sort.

Every run first checks the model against the worked examples of the
specification:

.. list-table::
   :header-rows: 1

   * - Example
     - Expected
   * - One unmasked tower of ET 5
     - ``m = 44``
   * - ``m = 0``, ``E = 200``, ``A = 30``
     - shift 7 and threshold 26 pass, shift 8 and 52 pass, shift 8 and 26 fail
   * - Seven towers of ET 40 in a U
     - two seeds, in the top row of the U
   * - Every tower at 1023
     - no seed, ``m = 252``

The model was also compared with an independent recomputation on 300 random
events with random settings, with no difference.

How the bench checks
--------------------

The core clock period comes from ``+period_ns`` (6.25 ns by default). The ring
clock runs at 25 ns plus 2 to 10 ps, depending on the seed, so that its phase
drifts through every position against the core clock during a run. Inputs
change on falling edges and outputs are sampled on falling edges.

The bench keeps its own view of the tower port. When the 48th row of an event
is at the pins in cycle T, it computes the expected candidates with the model
and expects word 0 with ``cand_valid`` and ``cand_first`` in cycle T+68 and
word 1 with ``cand_valid`` in T+69. In every other cycle ``cand_data``,
``cand_valid`` and ``cand_first`` must be zero. It also keeps a bit-exact
copy of the chain, including the status count, and compares ``ring_out``
with chain bit 0 in every ring cycle once that bit is known. A full shift of
new settings therefore reads back the old ones bit by bit.

An event uses exactly one set of settings. Where the bench cannot know the
cycle of step 1 from the ports alone, it accepts the output of either the old
or the new settings for that one event, never a mix. Word 1 must come from the
same settings as word 0. When an event has shown which of two settings the
core holds, later events must keep to it.

Timing rules of the bench
-------------------------

The bench needs a few margins around the synchronizers that the ports cannot
show. They are given below in core cycles. An apply is taken at a ring edge
that falls in core cycle ``a``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Situation
     - What the bench expects
   * - An event is open from cycle ``a - 3`` or earlier and its 48th row is
       at the pins in cycle T, with ``a + 8 <= T < a + 248``
     - Step 1 at the end of T+1. The event uses the old settings and the next
       one the new settings.
   * - No event is open from ``a - 2`` to ``a + 11``
     - Step 1 within cycles ``a + 1`` to ``a + 10``. An event whose row 0 is
       at the pins in ``a + 12`` or later uses the new settings.
   * - An event opens or closes near the apply
     - That one event may use either settings.
   * - An event open from ``a - 3`` or earlier has not ended by ``a + 264``
     - It is dropped and gives no output. Rows up to its 48th are ignored.
   * - Ring reset in cycle ``q`` while an apply waits
     - Withdrawn if step 1 cannot have come before ``q + 5``, taken if it came
       before ``q - 1``, either otherwise.
   * - Core reset while an apply waits for an event
     - The request is served again after the reset, so events after it use
       the new settings. Where the acknowledge may already have risen, events
       may use the zero settings or the new ones.
   * - Any ring access
     - Taken when at least 80 ring cycles have passed since the last apply.
       The bench counts an access as frozen only in the first two ring
       cycles after an apply, or in the first 50 while the core waits for a
       stalled event.

Runs
----

The runs are chosen with ``+test=NAME`` and ``+seed=N``. The seed sets the
stimulus and the ring clock's drift.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14

   * - Run
     - What it covers
     - Review case
   * - ``workload``
     - 120 back-to-back events of random pileup and showers with realistic
       settings. Measures the cycles between the first words of consecutive
       events and prints ``FIGURE cycles_per_event``. Its activity is the one
       for power.
     - throughput
   * - ``late_seeds``
     - 40 back-to-back events with seeds in rows 42, 43 and 44, whose median
       alternates between high and low pileup so that consecutive medians
       differ. Most events change their candidates if the previous event's
       median is used.
     - R1
   * - ``contents``
     - A U of seven towers, diagonal and anti-diagonal pairs, every tower at
       1023, a block at 1023, all zero, thirty maxima where the low seeds
       have the largest cores, three seeds, equal seed ET beyond twelve, equal
       core ET, seeds in columns 3, 4, 5, 18, 19 and 20 with tables that
       alternate per eta bin and cores on the ET edges (edges out of order),
       restarts after 21 and 47 rows while the previous event replays, extra rows
       after row 47, ``tower_start`` without ``tower_valid``, and an event
       with every tower masked.
     - R5, R12, R13
   * - ``config``
     - Load and apply with no traffic, read back while loading the next
       settings, a second apply and a shift while the first is pending
       (status 2 read back), apply and shift together (status 1), and a
       first event 12 cycles after the apply edge that must use the new
       settings.
     - R4
   * - ``apply_traffic``
     - A back-to-back stream with applies at rows 20, 46, 1 and 33 of an
       event between the shift 7 / threshold 26 settings and the shift 8 /
       threshold 52 settings, which also differ in a mask, the seed threshold
       and one area. Then sixteen applies at every third row between two
       stripe settings that one shift turns into each other. Every probe
       event is checked to give different candidates for old, new and both
       mixes of step 1 and step 2 fields.
     - R2
   * - ``apply_stall``
     - An event stalls after row 20 while an apply waits. It is dropped at the
       wait limit, shifts counted as frozen raise the status to 3, and a full
       shift starting 80 ring cycles after the apply edge must be taken.
       Rows 46 and 47 arrive 20 cycles late while an apply waits. Eight early
       restarts while an apply waits, the last event ending before the wait
       limit. Restarts past the wait limit, with the drop and the frozen
       window checked again.
     - R2
   * - ``reset_core``
     - ``rst_n`` at the minimum length, 0 to 44 cycles after an apply edge
       with no traffic, and from 6 cycles before to 40 after the end of the
       event that an apply waits for in a stream. A row with ``tower_start``
       at the second edge after release must be ignored and one at the third
       accepted. A reset during a full shift, and one while the core waits for
       a stalled event. The chain and status are read back at the end.
     - R3
   * - ``reset_ring``
     - As ``reset_core`` for ``ring_rst_n``. Applies at the second and third
       ring edges after release (only the second is ignored), shifts through
       the reset, and a withdrawn request while the core waits for a stalled
       event, which then ends normally with the old settings.
     - R3
   * - ``reset_both``
     - As ``reset_core`` with both resets together.
     - R3
   * - ``random``
     - 400 random events with random gaps, restarts, extra rows and random
       data on idle cycles, while three new settings are shifted in and
       applied at random times.
     - none

The stripe settings used in the apply and reset sweeps come from a chain
with every second bit set. One shift gives the other phase, which masks the
other half of the columns and changes every field, so a new setting costs one
ring cycle instead of 2,424.

Results
-------

All runs pass in Verilator 5.046 on the current RTL and in the team's
four-state simulator, with the same event counts in both. The figure of the
workload is 48 cycles per event, the specification's target.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Events
     - Wall time (s)
   * - ``workload``
     - 1
     - 120
     - 0.50
   * - ``late_seeds``
     - 2
     - 40
     - 0.36
   * - ``contents``
     - 3
     - 19
     - 0.60
   * - ``config``
     - 4
     - 13
     - 1.15
   * - ``apply_traffic``
     - 5
     - 1,168
     - 2.41
   * - ``apply_stall``
     - 6
     - 10
     - 1.81
   * - ``reset_core``
     - 7
     - 75
     - 1.59
   * - ``reset_ring``
     - 8
     - 98
     - 1.40
   * - ``reset_both``
     - 9
     - 76
     - 1.53
   * - ``random``
     - 10
     - 400
     - 1.36

The ten runs take 12.7 s together, and a build of the bench with the RTL takes
about 80 s. Every run also passed with seeds 2 to 7. Planted faults in a
behavioural stand-in of the engine were each caught by at least one run:
tables copied at step 1, no drop at the wait limit, no status count, step 1
taken inside an open event, a ring reset that keeps the request, a core reset
that keeps the settings, one-stage reset synchronizers on either clock,
shifts taken while frozen, and the seed threshold read after row 0.

Not covered
-----------

* The status count saturating at 255. No ring state stays frozen long enough
  for 255 counted accesses.
* Scan and ``test_mode``. They are held at 0, and ``scan_out`` is not checked.
* Any ``LANES`` other than 6, since the bench does not override parameters.
* A random start state. The RTL runs start from the simulator's initial
  values, and only the gate-level runs start from random states.
