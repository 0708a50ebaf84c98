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

The model has both pileup rules. Built with the define ``PILEUP_ROUNDING``
it subtracts the pileup of release 1.1, ``(p + 16) >> 5``, rounded to nearest
with halves up, and without it the truncated pileup of release 1.0,
``p >> 5``. The bench takes the same define, since it is compiled with the
model. ``make sim`` builds it for the RTL of ``rtl/`` without the define, and
``make sim-1.1`` and the design description of release 1.1 build it for the
patched copy of the RTL with the define. Every run prints its rule in its
first line, such as ``pileup rule: release 1.1, pileup (p + 16) >> 5``, and
its isolated bit rule (release 1.4, below) in its second. The
model also keeps the terms of each candidate's test (``p``, the pileup, the
remainder, the verdict and flag 15 of the seed), which the pileup run and the
flag counts of every run are taken from.

Every run first checks the model against the worked examples of the
specification:

.. list-table::
   :header-rows: 1

   * - Example
     - Expected
   * - One unmasked tower of ET 5
     - ``m = 44``
   * - No pileup (``area[h] = 0``), ``E = 200``, ``A = 30``
     - shift 7 and threshold 26 pass, shift 8 and 52 pass, shift 8 and 26 fail
   * - Seven towers of ET 40 in a U
     - two seeds, in the top row of the U
   * - Every tower at 1023
     - no seed, ``m = 252``
   * - ``m = 20``, area 51 (``p = 1020``), ``E = 45``, ``A = 40``, shift 4,
       threshold 3
     - truncated: pileup 31, remainder 9, ``144 < 135`` false, not isolated.
       Rounded: pileup 32, remainder 8, ``128 < 135``, isolated. Both rules
       are checked in every run.
   * - ``m = 255``, area 255
     - pileup 2032 with either rule, which fits the 11-bit pileup register
   * - No pileup (``area[h] = 0``), ``E = 200``, ``A = 30``, shift 7 and
       threshold 26, with flag 15 on a core and an annulus tower, and seed
       flags 100, 111, 011 and 000
     - release 1.4 rule: isolated 0, 0, 1, 1. Earlier rule: isolated in
       all four. At shift 8 a flagged seed is not isolated under either
       rule. Both rules are checked in every run.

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

Both resets are asserted asynchronously, so the bench looks at the outputs
1 ps after it pulls a reset pin low, before any clock edge can have passed.
After ``rst_n`` falls, ``cand_data``, ``cand_valid`` and ``cand_first`` must
already be zero, and after ``ring_rst_n`` falls ``ring_out`` must be 0, since
the status bits are cleared.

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
   * - Ring access at one of the first six ring edges after the apply edge,
       with no reset in between
     - Counted as frozen.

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
       four pairs of events where seeds in row 44 (windows complete in T+56)
       are followed back to back by seeds in row 3 (windows start in T+57)
       in the same slots, six events with up to nine seeds in a row, 64
       events whose row 21 holds seeds that rank above every seed of row 20,
       which is merged one cycle earlier (survivors of release 1.4, below),
       restarts after 21 and 47 rows while the previous event replays, extra
       rows after row 47 and ``tower_start`` without ``tower_valid``. Then
       settings whose edges have bit 11 set (three also bit 12 or 13) and a
       threshold of 255 in even ET bins and 0 in odd ones, with seven events
       in which eight cores lie within 2048 below an edge, the edge turning
       over the lanes from one event to the next, and eight rows of seeds whose ETs are powers of two at in-row
       ranks 0 to 7, some behind one or two seeds of a higher row. Last, an
       event with every tower masked.
     - R5, R12, R13
   * - ``config``
     - Load and apply with no traffic, read back while loading the next
       settings, a second apply and a shift while the first is pending,
       a first event 12 cycles after the apply edge that must use the new
       settings, four applies each followed by shifts at the next six ring
       edges (status 26 read back), and apply and shift together (status 1).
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
       window checked again. Rows in every cycle across the wait limit, so
       that a row is in the input register when the event is dropped.
     - R2
   * - ``reset_core``
     - ``rst_n`` at the minimum length, 0 to 44 cycles after an apply edge
       with no traffic, and from 6 cycles before to 40 after the end of the
       event that an apply waits for in a stream. A row with ``tower_start``
       at the second edge after release must be ignored and one at the third
       accepted. Four resets while word 0 or word 1 is at the outputs, with
       the stream going on. A reset during a full shift, and one while the
       core waits for a stalled event. The chain and status are read back at
       the end.
     - R3
   * - ``reset_ring``
     - As ``reset_core`` for ``ring_rst_n``, without the resets at the
       outputs. Applies at the second and third ring edges after release
       (only the second is ignored), shifts through the reset, and a
       withdrawn request while the core waits for a stalled event, which then
       ends normally with the old settings.
     - R3
   * - ``reset_both``
     - As ``reset_core`` with both resets together.
     - R3
   * - ``random``
     - 400 random events with random gaps, restarts, extra rows and random
       data on idle cycles, while three new settings are shifted in and
       applied at random times.
     - none
   * - ``pileup_rounding``
     - 48 built events around the pileup rule of release 1.1, below.
     - none
   * - ``saturated_seed``
     - 16 built events around the isolated bit rule of release 1.4, below.
     - none

The six frozen ring edges follow from the synchronizers alone. The request
needs two core edges to be seen, and the core can raise the acknowledge at
its third edge at the earliest, which is still inside the first ring period
because three core periods (18.75 ns) are shorter than one ring period. The
ring needs two of its own edges to see the acknowledge, so it drops the
request at the third ring edge after the apply at the earliest. The fall of
the request and then of the acknowledge take the same path back, and the ring
leaves its release phase at the sixth edge at the earliest. An access at that
edge still finds the ring frozen.

The stripe settings used in the apply and reset sweeps come from a chain
with every second bit set. One shift gives the other phase, which masks the
other half of the columns and changes every field, so a new setting costs one
ring cycle instead of 2,424.

Pileup rule of release 1.1
--------------------------

Rounding changes the pileup only where ``p = m * area[h]`` has ``p mod 32``
of 16 or more, and then by one unit, so random events seldom change their
verdict with it. The run ``pileup_rounding`` therefore builds its events. Each
planned seed gets a 7 x 7 window of its own with a chosen core ``E`` and
annulus ``A``. Every other tower stays at or below the seed threshold, so
that no other seed appears, and the towers outside the windows are then
chosen so that the histogram gives the median that the plan asks for. The
median is a property of the whole event, so a plan picks ``m`` to put one
of its seeds in the wanted class of ``p mod 32``, and the other seeds of the
event fall where that median puts them. Every edge lies above the largest
core, so each seed takes ``threshold[h][0]``.

A seed on the edge has ``A = P + r`` with ``r = ceil(E * threshold /
2^shift)``, so it fails with pileup ``P`` and passes with ``P + 1``. ``P`` is
the truncated pileup, so where ``p mod 32`` is 16 or more the seed fails in
release 1.0 and passes in release 1.1. Where it is below 16 both releases
give the same pileup, and a fault that adds one to it flips the seed.

The run has two settings, seed threshold 40 with shift 4 and seed threshold
120 with shift 8, and 10 and 14 plans of up to eight seeds, so that every
seed reaches the output. Each plan is sent twice, in the order a b b a, so
that it falls in events of both parities. That gives 48 events.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - How the run makes it
   * - ``p mod 32`` of 15, 16 and 31 on the edge
     - An odd area and a median with ``m * area[h]`` in that class
       (``m`` of 16, 48, 80 and so on for class 16).
   * - Remainder near zero
     - ``A`` one above the truncated pileup, with thresholds of 1 and 2 at
       shift 8, so that ``E * threshold <= 256``. Truncated, the remainder
       is 1 and ``256 < E * threshold`` fails. Rounded, it is 0 and passes.
   * - Rounded pileup just above the annulus
     - ``A`` equal to the truncated pileup and threshold 0. The remainder is 0
       and fails when truncated, and -1 and passes when rounded.
   * - Carry into pileup bit 10
     - ``151 x 217 = 32767``, ``180 x 182 = 32760`` and ``181 x 181 =
       32761``, whose pileup is 1023 truncated and 1024 rounded.
   * - Largest median and area
     - ``m = 252`` with area 255 (``p = 64260``, pileup 2008) and with area
       251 (class 20), every tower of the event at 31 or more.
   * - Worked example
     - ``m = 20``, area 51, ``E = 45`` and ``A = 40`` at shift 4 and
       threshold 3, as in the model's self-check.

The bench checks every event against the model as in every other run. The run
also counts, on the candidates that leave the engine, the cases of the table
in events of each parity, and fails if one is missing or if no verdict
differs between the two rules. A candidate counts as on the edge when its
verdict changes with a pileup one unit higher or lower. The counts on
release 1.1 (even and odd events):

.. code-block:: text

   pileup_rounding coverage (even+odd events): p mod 32 of 15, 16, 31 on the edge 5+10, 16+16, 13+10; 32 of 32 classes on the edge
   pileup_rounding coverage (even+odd events): on the edge 178+182, near zero 16+13, negative only when rounded 14+10, carry into pileup bit 10 6+3, m 252 and area 255 1+3; 191 of 384 verdicts differ between the rules

On release 1.0 the first line reads ``5+10, 11+13, 11+6`` and the edge counts
are lower, because the edges are measured against the truncated pileup. The
run also passed with seeds 1 to 40 on both releases.

The median cannot go above 252. It reaches bin 31 only when at least half of
the towers are at 31 or more, and ``N - 2 C(30)`` is then at most
``bin[31]``, so the fraction is at most 4. The largest pileup that an event
can give is therefore ``252 x 255`` rounded, 2008, and the register's values
above it are not reached from the ports. The model's self-check covers
``255 x 255`` alone.

A bench built with the other rule than its RTL fails ``pileup_rounding`` at
its first event. The runs ``workload`` and ``random`` fail as well, while
``late_seeds`` and ``contents`` pass.

Pileup mutants
~~~~~~~~~~~~~~

``scripts/check_pileup_mutants.sh`` checks that the run catches faults in the
rounding. Each mutant is a patch in ``tests/cases/pileup_mutants/``
(``mutant_*.patch`` by default, or the patches named on the command line),
applied with ``patch -p1`` to a copy of the release 1.1 RTL in a folder of
its own under ``$BUILD/pileup_mutants``. The script builds the unmutated RTL
first, which must pass, then each mutant, and runs ``pileup_rounding`` on
each. It prints ``caught`` or ``SURVIVED`` for each mutant and exits non-zero
when one survives or when a patch or build fails.

A whole build of the bench takes about 50 s at ``-O1``, as ``make sim``
builds it, and most of that is the C++ compile. The script compiles at
``-O0``, which builds the whole bench in about 20 s and runs
``pileup_rounding`` in 2.5 s instead of 0.3 s. A mutant folder starts as a
copy of the unmutated build, and the generated files that the mutant leaves
unchanged keep their old time stamps, so that only the lane's files are
compiled again. ``MUTANT_OPT=-O1`` compiles as ``make sim`` does, and
``MUTANT_RUNS=all`` runs every run of ``design.json`` on each mutant.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Mutant
     - Change in the release 1.1 lane
     - Runs that fail
   * - ``mutant_truncation``
     - Pileup truncated, as in release 1.0
     - ``pileup_rounding``, ``workload``, ``random``
   * - ``mutant_half_15``
     - Half constant 15 instead of 16, wrong only at ``p mod 32 = 16``
     - ``pileup_rounding`` only
   * - ``mutant_half_32``
     - Half constant 32, one more unit on every pileup
     - ``pileup_rounding``, ``workload``, ``contents``, ``random``
   * - ``mutant_half_bit3``
     - Half constant 8, the rounding at bit 3 of the product
     - ``pileup_rounding``, ``workload``, ``random``
   * - ``mutant_round_bit5``
     - Rounding bit taken from bit 5 of the product instead of bit 4
     - ``pileup_rounding``, ``workload``, ``random``
   * - ``mutant_carry_dropped``
     - The carry of the rounding into pileup bit 10 (product bit 15) lost,
       written as a 15-bit adder with the top bit taken from the product.
       It is one carry bit in the gates, but not one operator in the RTL.
     - ``pileup_rounding`` only

Every mutant is caught by ``pileup_rounding``. The other runs were added with
``MUTANT_RUNS=all`` once, to see what the earlier runs would have found,
and they miss the half constant of 15 and the lost carry. The script took
2 min 43 s for the unmutated RTL and the six mutants at ``-O0`` (29 s for the unmutated build,
16 to 29 s a mutant, the most where the lane's header changes), and 5 min 8 s
at ``-O1`` with every run. The equivalent patch of the test cases is
reported ``SURVIVED`` and the script exits with status 1.

What was run for release 1.1: ``make sim`` and ``make sim-1.1``, in which
the eleven runs pass on each release, the sign-off bench check on both
design descriptions, which passes 15 of 15 items on each, and the mutant
script above. The whole sign-off runs R6 and E5 then ran the bench with
``pileup_rounding`` on the 1.1 RTL and, in the gate-level check, on the
synthesized and both routed 1.1 netlists (22 of 22 items each), with
coverage of 100% of lines and 99.2% of branches and the mutant draw below.
CI ran sign-off's bench, coverage and mutation checks on the 1.0 RTL with
the same eleven runs, and they passed, as did sign-off's gate-level check
on both 1.0 routed netlists with the 1.0 rule.

Release 1.4
-----------

Release 1.4 clears the isolated bit (candidate bit 25) of every candidate
whose seed tower has flag bit 15 set, the flag that the front end raises on
a tower at full-scale ET. The test itself, every other field, the order of
the candidates, empty slots, the latency and the ring are as in release 1.1.
The model takes the rule with the define ``SATURATED_SEED``, in the same way
as the pileup rule, and release 1.4 is built with both defines
(``make sim-1.4``). Releases 1.1 to 1.3 are built with ``PILEUP_ROUNDING``
alone and release 1.0 with none, and each must pass the whole bench under
its own rule. A run prints the rule in its second line, such as
``isolated bit rule: release 1.4, pass and not flag 15 of the seed``.

Flags in every run
~~~~~~~~~~~~~~~~~~

The bench draws the six upper bits of every tower at random, so flag 15 is
set on about half of the seeds in every run, and the random runs meet the
rule without further stimulus. The summary line of each run now counts the
flagged seeds that left the engine, split into those that pass the test
(isolated in releases 1.0 to 1.3, cleared in 1.4) and those that fail it.
Under the release 1.4 rule, ``workload``, ``late_seeds``, ``random`` and
``saturated_seed`` fail when either count is zero. A copy of the bench whose
towers never carry flag 15 fails the first three with ``the isolated bit
rule of release 1.4 met 0 flagged seeds passing the test and 0 failing it``.

The counts on release 1.4, with the seeds of ``design.json``:

.. list-table::
   :header-rows: 1

   * - Run
     - Flagged, passing the test
     - Flagged, failing the test
   * - ``workload``
     - 160
     - 59
   * - ``late_seeds``
     - 117
     - 26
   * - ``random``
     - 653
     - 382
   * - ``saturated_seed``
     - 32
     - 32

The other runs meet flagged seeds too (``apply_traffic`` 1,503 and 998,
``contents`` 88 and 63), except ``reset_both``, whose 288 flagged seeds all
fail the test, and ``pileup_rounding``. With random flags the pileup run
lost half of its verdicts under the 1.4 rule (85 instead of 191 of 384
differing between the pileup rules), so its planned seeds are now built
without flag 15. Its coverage lines on release 1.4 are then the same as on
release 1.1.

The run saturated_seed
~~~~~~~~~~~~~~~~~~~~~~

The run sends 16 events back to back with one setting: seed threshold 100,
shift 4, threshold 16 in every bin, every edge at 16,383 and every area 0.
No pileup is subtracted, so a seed passes exactly when its annulus is below
its core. Each event has twelve seeds, one to a 7 x 7 window on a grid 7
apart, with every tower but the seeds at 100 or less. The cores lie between
900 and 1,100 and the seed ETs between 305 and 400, so the core order, which
gives the output slot, and the seed order, which gives the lane, are chosen
apart.

Output slot ``j`` of event ``k`` gets outcome ``(j + k / 2) mod 4`` (pass or
fail, flagged or not) and seed rank ``(j + 5k) mod 12``. Eight events put
every outcome in every slot, so in both words, in events of both parities
and so in both SRAM sets. Sixteen put every outcome on every seed rank, so
on each lane in both of its slots. A quarter of the annuli sit on the edge
(``A = E - 1`` passes, ``A = E`` fails). Flags 13 and 14 of the seed are
drawn at random. In each event, flag 15 is set on all 48 other towers of some
windows and cleared on all of them in others.

The run checks each event against the model as every run does, and it also
builds each candidate from its own plan, with the isolated bit stated as
``pass and not flag 15`` under the 1.4 rule and ``pass`` otherwise. The
output words are compared with the plan candidate by candidate, so a device
that keeps an older rule fails even if the model were to follow it. The
coverage on release 1.4 (the same on 1.0 and 1.1):

.. code-block:: text

   saturated_seed coverage (even+odd events): unflagged failing in slots 0 to 7: 2+2 2+2 2+2 2+2 2+2 2+2 2+2 2+2
   saturated_seed coverage (even+odd events): unflagged passing in slots 0 to 7: 2+2 2+2 2+2 2+2 2+2 2+2 2+2 2+2
   saturated_seed coverage (even+odd events): flagged failing in slots 0 to 7: 2+2 2+2 2+2 2+2 2+2 2+2 2+2 2+2
   saturated_seed coverage (even+odd events): flagged passing in slots 0 to 7: 2+2 2+2 2+2 2+2 2+2 2+2 2+2 2+2
   saturated_seed coverage (even+odd events): 12 of 12 seed ranks (every lane in both slots) with every outcome, flag 13 alone 14+7, flag 14 alone 4+8, flag 15 on every other tower of a passing seed 4+6, flag 15 on a passing seed alone 5+6

The run fails if any of these counts is zero. It also passed with seeds 1
to 20 on release 1.4, as did ``workload``, ``late_seeds`` and ``random`` with
seeds 1 to 6.

The 1.4 bench on the 1.1 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We built the bench with both defines on the release 1.1 RTL, which follows
the rule of releases 1.1 to 1.3. Ten of the twelve runs fail. ``reset_both``
passes because none of its flagged seeds passes the test, and
``pileup_rounding`` because its seeds carry no flag 15. ``saturated_seed``
fails at its first output word:

.. code-block:: text

   cycle 10180: word 0 of the event ending in 10112 (settings '{'h1})
     got      ... [et 1066 r 33 c 19 iso 1 hf 6 fl 5]
     expected ... [et 1066 r 33 c 19 iso 0 hf 6 fl 5]

With ``+verilator+error+limit+1000`` the run goes on to its own comparison,
which reports every flagged seed that passes the test (``event 0 slot 3
(row 33 column 19, flags 101, test passed) has isolated 1, expected 0``), and
its flagged passing coverage reads 0+0 in every slot. The gate-level run on a
1.3 netlist is not part of this record.

In the four-state simulator, ``saturated_seed``, ``workload`` and ``random``
pass on the 1.4 RTL with both defines and on the 1.1 RTL with
``PILEUP_ROUNDING`` alone, with the same flag counts as in Verilator, and
all three fail on the 1.1 RTL with both defines. That simulator does not stop
at the first error, so ``saturated_seed`` there reaches its own comparison.

Saturated seed mutants
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_saturation_mutants.sh`` works as the pileup script does. It
applies each patch of ``tests/cases/saturation_mutants/`` to a copy of the
release 1.4 RTL, builds the bench with both defines and runs
``saturated_seed``. The release 1.4 change is one statement in
``candidate_output``, which clears the isolated bit of each of the four
candidates of the word being loaded.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Mutant
     - Change in the release 1.4 output stage
     - Runs that fail
   * - ``mutant_flag_bit30``
     - Flag taken from candidate bit 30 (flag 14)
     - all but ``reset_both``
   * - ``mutant_flag_bit29``
     - Flag taken from candidate bit 29 (flag 13)
     - all but ``reset_both``
   * - ``mutant_next_slot_flag``
     - Flag taken from the next candidate of the word
     - all but ``reset_both`` and ``pileup_rounding``
   * - ``mutant_word0_only``
     - Rule applied to word 0 only
     - all but ``reset_both`` and ``pileup_rounding``
   * - ``mutant_word1_only``
     - Rule applied to word 1 only
     - all but ``reset_both`` and ``pileup_rounding``
   * - ``mutant_slots_0_to_2``
     - Rule applied to slots 0 to 2 of each word (so not to 3 and 7)
     - all but ``apply_stall``, ``reset_both`` and ``pileup_rounding``
   * - ``mutant_or``
     - AND turned into OR, so every unflagged seed is isolated
     - all twelve
   * - ``mutant_polarity``
     - Flag inverted, so only flagged seeds can be isolated
     - all but ``reset_both``
   * - ``mutant_wrong_bit``
     - Bit 24 (column bit 4) cleared instead of bit 25
     - all but ``pileup_rounding``
   * - ``mutant_rule_dropped``
     - No rule, as in releases 1.1 to 1.3
     - all but ``reset_both`` and ``pileup_rounding``

``saturated_seed`` catches all ten. The script took 240 s at ``-O0`` (24 s for
the unmutated build, 15 to 30 s a mutant), and 475 s at ``-O1`` with
``MUTANT_RUNS=all``, which gave the last column. The patch
``equivalent_clear.patch`` writes the rule as a clear under the flag, which
gives the same words. It is reported ``SURVIVED`` and the script exits with
status 1.

Run times
~~~~~~~~~

Sign-off runs every entry of ``design.json`` in Verilator within 40 s. We
timed each run's wall time on the binaries that ``make sim``, ``make
sim-1.1`` and ``make sim-1.4`` build, before and after these changes, on a
machine shared with layout runs (load average 4 to 16). The runs passed
each time, except on the 1.4 RTL before the change, where the bench did not
yet know the rule.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Before, 11 runs (s)
     - After, 12 runs (s)
   * - 1.0
     - 4.2 to 4.9
     - 5.1 to 5.2
   * - 1.1
     - 4.8 to 5.6
     - 4.6 to 5.0
   * - 1.4
     - 1.9, 10 runs fail
     - 4.3 to 5.3

``saturated_seed`` takes 0.08 to 0.16 s, and the twelve runs stay near 5 s
against the 40 s limit. A build of the bench took 55 s before and 67 to 94 s
after, while the load average rose from about 4 to 16.

Under the 1.4 rule about half of the random candidates have their
isolated bit cleared by the flag (``workload`` isolates 145 of 416
candidates against 305 on release 1.1), so the isolation test is seen
through fewer candidates. The release runs R12 and E11 then ran sign-off's
bench, coverage, gate-level and mutant checks on the 1.4 RTL and both 1.4
netlists, and all passed: 100% of lines and 99.2% of branches, every run
at gate level from three random starts and from all ones, and 26 of 30 and
16 of 20 mutants caught, against 27 of 30 and 16 of 20 on the 1.1 RTL of
release 1.3. Its new survivors are discussed below. ``make check-gates-1.4``
runs ``saturated_seed`` on both 1.4 netlists in the four-state simulator,
and it fails on the 1.3 base netlist. The other nine runs have not been
run in the four-state simulator on the 1.4 RTL.

Results
-------

All runs pass in Verilator 5.046 on the current RTL and in the team's
four-state simulator, with the same event counts in both. ``pileup_rounding``
has been run in Verilator alone, on the RTL of both releases, and not yet in
the four-state simulator. The figure of the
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
     - 0.47
   * - ``late_seeds``
     - 2
     - 40
     - 0.29
   * - ``contents``
     - 3
     - 112
     - 0.30 to 0.32
   * - ``config``
     - 4
     - 13
     - 0.88
   * - ``apply_traffic``
     - 5
     - 1,168
     - 1.99
   * - ``apply_stall``
     - 6
     - 12
     - 1.41
   * - ``reset_core``
     - 7
     - 91
     - 1.42
   * - ``reset_ring``
     - 8
     - 98
     - 1.35
   * - ``reset_both``
     - 9
     - 92
     - 1.24
   * - ``random``
     - 10
     - 400
     - 0.95
   * - ``pileup_rounding``
     - 11
     - 48
     - 0.28
   * - ``saturated_seed``
     - 12
     - 16
     - 0.08 to 0.16

The first ten runs took 10.8 s together when they were last timed, and a
build of the bench with the RTL about 80 s. With ``pileup_rounding`` the
sign-off bench check measures 5.4 s of simulation for the eleven runs on
release 1.0 and 5.2 s on release 1.1, on a faster machine, and the build
takes about 50 s. Every run also passed with seeds 2 to 7, 11 and 12. Planted faults in a
behavioural stand-in of the engine were each caught by at least one run:
tables copied at step 1, no drop at the wait limit, no status count, step 1
taken inside an open event, a ring reset that keeps the request, a core reset
that keeps the settings, one-stage reset synchronizers on either clock,
shifts taken while frozen, and the seed threshold read after row 0.

Mutants
-------

The sign-off mutation check draws 30 mutants over all modules and 20 more in
the control logic, and needs 26 and 14 of them caught. The figures below are
from the ten runs before ``pileup_rounding``. With it the check caught 27 of
30 and 16 of 20 again, on the 1.0 RTL in CI and on the 1.1 RTL in runs R6
and E5. The draw depends only
on the text of each expression, so it stays fixed while the bench changes.
One mutant of the first draw (a clock gate's ``test_mode`` pin stuck at 0) is
set aside by the check itself, because ``test_mode`` is held at 0 in
functional mode, and its replacement is caught by ``workload``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Required
     - Caught before
     - Caught now
   * - All modules
     - 26 of 30
     - 22
     - 27
   * - Control logic
     - 14 of 20
     - 13
     - 16

The survivors of the first bench, and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Outcome
   * - 1
     - Bit 11 of edge 5 stuck at 0 in the pending seed of lane 5
     - Caught by ``contents``. A core within 2048 below edge 5 lands one ET
       bin higher and its isolated bit flips.
   * - 2
     - Bit 6 of the sixth entry of a row inverted in the seed finder's
       empty-entry test
     - Caught by ``contents``. The seed of ET 64 at in-row rank 5 is
       recorded in row 0.
   * - 20, 95
     - The core ET register of lane 0 loaded in every cycle (slot 1,
       ``core_ready`` stuck at 1) or at every window row (slot 0,
       ``picked_core_end``) instead of once after the core rows
     - Caught by ``contents``. The candidate of a seed in row 44 is written
       after the next event's seed in row 3 has started its window in the
       same slot (T+57), and takes that window's partial sum.
   * - 27
     - In the seed finder's merge, the order bit of place 4 against entry 6
       of the next row set whenever entry 3 of a row lands at place 4
     - Caught by ``contents``. With one seed already in the list, a row of
       nine seeds leaves a copy of its fourth seed at place 11, and that seed
       comes out twice.
   * - 93
     - The ring leaves its release phase without waiting for the
       acknowledge to fall
     - Caught by ``config``. The shift at the sixth ring edge after the
       apply is taken instead of counted.
   * - 99
     - The second stage of the core reset synchronizer without its
       asynchronous reset
     - Caught by ``reset_core`` and ``reset_both``. The output word stays on
       the pins after ``rst_n`` falls, until the next clock edge.
   * - 4
     - Bit 35 of the ingest row pointer cleared when the wait limit drops an
       event
     - Cannot be seen at the ports (below).
   * - 106
     - The row in the input register when the wait limit drops an event is
       passed on as valid
     - Cannot be seen at the ports (below).
   * - 10, 25, 98, 101, 104
     - One register without its reset: the median parity, a lane's
       activation delay line, the pending parity of two lanes and one slot's
       ``scale_ready``
     - Cannot be seen at the ports (below).

Mutants 4 and 106 act only on an event that the wait limit drops, and
``apply_stall`` does send rows through that moment. After the drop no row
without ``tower_start`` is accepted, whatever the row pointer holds, and the
next start row reloads it. The pointer also selects the mask and index of
rows that are not accepted, but every unit reads those only with
``row_valid``. The row that mutant 106 passes on cannot be row 47, because
the abort is held low while the 48th row is in the input register, so it
never completes an event. It is written into the SRAM set being filled,
counted into the histogram bank of the open event and merged into the seed
list. The next event's row 0 clears all three: that event rewrites every row
of the set, its row 0 loads the bank instead of adding to it, and it empties
the list before the list is dispatched.

The five registers without a reset are read only together with a reset
flag or after a reset pipeline stage. The median parity is read only with
``median_valid``, which is reset and rises only in a cycle that also loads
the parity. A pending parity
is read only while the lane holds a pending seed, and the dispatch that sets
that flag also loads the parity. The activation delay line and
``scale_ready`` are pipeline stages whose inputs are held at zero during a
reset, and the registers they drive are reset asynchronously. The
specification's minimum reset of 8 ``ring_clk`` periods, at least 200 ns,
with both clocks running gives at least 32 core edges, which flush the
five-stage delay line. A test would need a reset
shorter than the specification allows or a stopped clock.

Survivors of the release 1.4 draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw on the release 1.4 RTL caught 26 of 30 mutants over all modules and
16 of 20 in the control logic. Five of its eight survivors are explained
above (4, 106, 25, 98 and 104). The other three are new:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Outcome
   * - 31
     - In the seed finder's merge, the order bit of place 9 against entry 1
       of the next row cleared whenever place 9 is taken from entry 6 of the
       row being merged
     - Caught by ``contents`` since the merge events below were added
   * - 13
     - ``second_word`` of the output stage without its asynchronous reset
     - Cannot be seen at the ports (below)
   * - 110
     - ``replay_valid`` stuck at 1 in the window test of slot 1 of lane 3
       (seed rank 9)
     - Cannot be seen at the ports (below)

The draw names only the statement of mutant 31, which sits in three loops.
In the draw's netlist the mutated OR is selected by ``take_new[9][6]`` and
compares ``next_et[1]`` with ``new_et[6]``. It acts when place 9 of the
merged list is taken from the seventh seed of a row, with three earlier
seeds ranking ahead of it, and it clears ``new_ahead[9][1]`` for the next
cycle. If the second seed of the next row has a higher ET, that row's merge
then puts the list entry one place early, where it is ORed with the entry
that belongs there, and takes the new seed twice. The dense events of
``contents``, the nearest earlier case, have their rows of seeds two rows
apart.

``contents`` now sends 64 such events. Each has 0 to 3 bare lead seeds in
row 3 (ET 1021 to 1023), then ``count`` seeds in row 20 (ET 553 to 620) and
``next`` seeds in row 21 (ET 705 to 900), with ``count + next = 9``, so
that the two rows fill the seed columns and the list holds every seed of
the event. When row 21 is merged, every order bit between a seed of row 20
and a seed of row 21 is set. A stuck bit then corrupts either the row 20
seeds or the row 21 seeds, so in half of the events the tower above each
seed of row 20 raises its core above the lead's, which puts all of row 20
in the output, and in the other half the tower above each seed of row 21
does the same for that row. The bench checks with the model that each event
gives its planned number of seeds. Together the events set the bit of
place ``k = lead + m`` against entry ``j`` for every seed ``m`` of row 20
and entry ``j`` of row 21 with ``m + j`` of 7 or less. Only the drawn bit
was tried as a mutant. It fails at the second
word of the event with three lead seeds, seven seeds in row 20 and two in
row 21, where the ORed seed of columns 6 and 10 shows up in column 14:

.. code-block:: text

   cycle 13783: word 1 of the event ending in 13714 (settings '{'h1})
     got      [et 1185 r 20 c 14 iso 0 hf 6 fl 7] [et 1161 r 20 c 16 iso 0 hf 0 fl 1] ...
     expected [et 1161 r 20 c 16 iso 0 hf 0 fl 1] [et 1149 r 20 c 6 iso 0 hf 6 fl 1] ...

Mutant 13 leaves ``second_word`` loaded from ``sorted_valid`` at every core
edge, also while the core reset is asserted. ``sorted_valid`` is the last
stage of the sorter's strobes and is reset by the same ``core_rst_n``, so it
is 0 for as long as the reset lasts. The synchronizer releases
``core_rst_n`` at a clock edge, and at that edge ``second_word`` loads 0, as
it does at every earlier edge of the reset. In the first cycle after the
release the register therefore holds 0 in both designs, and it follows
``sorted_valid`` in the same way from then on. A reset in the cycle after
word 0, while ``second_word`` is 1, clears it at the next edge. The two
registers that read it, ``cand_valid`` and ``cand_data``, are held at zero
until then. A register that kept its value through the reset would be seen:
``reset_core`` resets while word 0 is at the outputs and requires zero
outputs in the first cycle after the release, and the patch
``mutant_second_word_held`` fails there (``cycle 29130: output valid 1
first 0 ... where none is due``). With ``test_mode`` at 1 the reset bypasses
the synchronizer, but it is held at 0 in functional mode.

Mutant 110 differs from the design only in a cycle in which the lane's
``replay_valid`` is low while the slot's ``seed_live`` is high and the
offset of the replay row is below 7. With ``replay_valid`` low there is no
first row, so ``seed_live`` is ``position_valid``. The replay row is the
event buffer's read counter, passed on every edge through the read tags and
the fanout registers together with ``replay_valid``. The counter runs
through rows 0 to 47 without a pause and stops at 48, and it is 0 only
after a reset. Row 48 gives an offset of ``51 - seed_row``, which is 7 or
more for every seed row (3 to 44). Row 0 with ``replay_valid`` low is seen
only between a core reset and the first replay, and ``position_valid`` is
then still 0, because only a first replay row loads it. The window test
therefore never opens on an idle bus, in any slot of any lane.

``scripts/check_bench_mutants.sh`` works as the saturation script does, on a
copy of the release 1.4 RTL, and runs ``contents`` and ``reset_core`` on
each patch of ``tests/cases/bench_mutants/``:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Patch
     - Change
     - Result
   * - ``mutant_merge_order``
     - Mutant 31 as drawn
     - caught by ``contents``
   * - ``mutant_second_word_held``
     - ``second_word`` left out of the reset branch, so that it keeps its
       value through a reset
     - caught by ``reset_core``
   * - ``equivalent_second_word``
     - Mutant 13 as drawn, ``second_word`` in a register of its own without
       a reset
     - ``SURVIVED``, exit status 1
   * - ``equivalent_idle_replay``
     - Mutant 110, with ``replay_valid`` left out of the window test of
       every slot in every lane
     - ``SURVIVED``, exit status 1

By default the script takes the ``mutant_*`` patches. With all four on the
command line it took 206 s at ``-O0`` (47 s for the unmutated build, 21 to
34 s a patch) and exited with status 1. With ``MUTANT_RUNS=all`` both
equivalent patches pass all twelve runs.

The merge events add 64 events to ``contents`` (112 instead of 48), and the
twelve runs stay near 5 s against the 40 s limit. Wall times on a machine
shared with layout runs (load average 7 to 9), two calls each:

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Twelve runs before (s)
     - Twelve runs after (s)
     - ``contents`` after (s)
   * - 1.0
     - not timed
     - 5.00 to 5.06
     - 0.30
   * - 1.1
     - not timed
     - 4.93 to 5.04
     - 0.32
   * - 1.4
     - 5.09 to 5.37
     - 4.92 to 4.98
     - 0.32

``contents`` took 0.40 s on release 1.4 before the change, so the load
of the machine moves these figures more than the new events do.

All twelve runs pass on the three builds (``make sim``, ``make sim-1.1`` and
``make sim-1.4``). The merge events were not run in the four-state simulator
or at gate level.

Not covered
-----------

* The status count saturating at 255. No ring state stays frozen long enough
  for 255 counted accesses.
* Scan and ``test_mode``. They are held at 0, and ``scan_out`` is not checked.
* Any ``LANES`` other than 6, since the bench does not override parameters.
* Medians of 253 to 255, which no event gives, and with them pileups above
  2008.
* A random start state. The RTL runs start from the simulator's initial
  values, and only the gate-level runs start from random states.
