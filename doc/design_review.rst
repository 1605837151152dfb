.. ===========================================================================
.. design_review.rst : review findings on the dwtm plan
.. ===========================================================================

=======================
dwtm Design Review
=======================

1. Scope
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the same plan added
four cases (SR-1 to SR-4). Each finding below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
A finding marked open is a deviation from the requirements that stays listed
in the README until it is accepted or removed.

2. Findings
===========

The findings of the first review are listed below.

======  ==================================  ========  ==================================  ==============================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==============================
DR-1    At 2048 wide, levels 2 to 5 need    Serious   Releases 1.0 and 1.0.1 had a        Floorplan check (macro count
        the column state, the LL1 queue               second 256x32 macro for the LL row  by kind, planted fault
        and the LL row buffer at once,                buffer, 16 macros against 15. The   ``sixteenth_macro``); cycle
        756 values against the 512 that               plans of section 4 did not fit.     model, slot peak 512 of 512
        the column state leaves in four               Release 1.1 runs every pass at two  at 2048 wide; bench runs
        256x128 macros                                columns a cycle (section 6), so no  ``wide``, ``b2b`` and
                                                      LL1 queue is needed and the LL      ``heights`` at 2048 wide
                                                      slot fits the 64 free words: 15
                                                      macros
DR-2    A configuration beat during a       Serious   One tile is in the block at a       Bench run ``b2b`` (2048 then
        2048-wide tile sets 512 for the               time, so every unit finishes a      512 wide, new table, weights
        next; the drain rows and last                 tile with its own register set;     and epsilon written during the
        scales of the first would take                the last codeblock row leaves at    first tile); checks of every
        the new width                                 the tile's bottom edge              scale and of ``cbs_tlast`` in
                                                                                          every run
DR-3    Clock gates closed at power-on      Serious   Every clock gate is open while      Four-state reset simulation;
        keep the engines' control                     reset is asserted; the first row    bench runs ``reset`` and
        registers out of reset; codeblock             of a codeblock row loads its        ``randstart``; gate-level runs
        accumulators keep old sums                    accumulator                         of sign-off from random states
DR-4    A handshake completes in the        Serious   Handshake registers clear at the    Bench run ``reset``, check of
        edges after ``rst_n`` falls                   first edge after ``rst_n`` falls    ``in_tready`` and every TVALID
                                                      (see SR-4), and no later            from the second edge after
                                                      transfer completes in reset         ``rst_n`` falls
DR-5    A one-row input lifted as a         Serious   A one-row input is copied to the    Reference model; bench run
        signal changes 571 of 1,024                   low band with no high row, at       ``heights`` (1 to 17)
        values and emits a spurious                   every level
        high row
DR-6    ``LANES`` = 3 cannot be built       Serious   ``LANES`` is 2 or 4, and both       Elaboration check in the top
                                                      build. Closed: the sizing rule      level; run R29 at two lanes
                                                      chose 2 (section 7)
DR-7    Four 256x128 macros on their side   Serious   Replaced by SR-3: four upright      Floorplan check
        need 336 um on a 185 um edge                  macros side by side
DR-8    The last line of a tile             Serious   Latency is defined per line's       Figures ``l1_latency_max``,
        completes four rows, which no                 produced row; the drain and the     ``drain_cycles`` and
        design can emit in 27 cycles                  inter-tile gap are figures of       ``tile_gap_cycles`` of bench
                                                      their own. Open: a reading of       run ``workload``; latency
                                                      the latency requirement             check in every run without
                                                                                          stalls or gaps
DR-9    SRAM input hold at FF: about        Serious   SRAM clock pins about 25 ps early   Hold at FF after the clock
        1,600 inputs short by 9 to 26 ps              as a tree target; a strip of free   tree; slice script site map
                                                      sites between slices and pins
DR-10   At 512 wide the even row's last     Serious   Delay on the odd-row path. With     Shared-engine cycle model
        write-backs meet the odd row's                the real latencies the model        (port use per cycle, with and
        P pass on the same SRAMs                      needs twelve pairs: eight and       without input gaps); bench
                                                      eleven still collide                runs ``workload`` and ``b2b``
                                                                                          at 512 wide
DR-11   At 64 wide, levels 3 to 5 in        Serious   The LL row buffer holds one to      Cycle model at every width
        series need 15.5 to 17.5 idle                 four rows by width, a level writes  from 64 to 2048; bench run
        cycles a line end and LL4 can be              its LL output behind its own read   ``narrow`` (64 x 255 and
        overwritten before level 5                    pointer, and the model shows the    64 x 4095)
                                                      P-only rows fit the main lane
DR-12   ``in_tready`` misses 340 ps with    Margin    Port registers within 30 ps of      Sign-off clocks and port
        230 to 340 ps of insertion                    the mean arrival                    budgets after the tree
DR-13   At 2044 wide a line's first reads   Margin    One-word write buffer per lane      Bench run ``wide``
        meet the last line's pending                                                      (2044 x 20), also with input
        writes                                                                            gaps at seed 6; level-1 cycle
                                                                                          model
DR-14   EPSILON below 9 puts the scale      Margin    Saturate to Q4.11. With 8-bit       Bench run ``epsilon``
        below -16                                     contrast values (SR-1) every
                                                      EPSILON from 1 is legal
======  ==================================  ========  ==================================  ==============================

The cases of the second review are listed below.

======  ==================================  ========  ==================================  ==============================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==============================
SR-1    Codeblocks of levels 2 to 5 get     Serious   Every output subband is masked:     Bench check of every scale of
        no scale: at 2048 wide 92 of 188              8-bit contrast values, 188          all 16 subbands in every run;
        codeblock columns are missing                 accumulators, the shared engine's   masking cycle model of the
                                                      beats taken at its egress; no       queues at 64, 68, 512 and 2048
                                                      macro added                         wide
SR-2    At 68 wide with lines back to       Serious   ``in_tready`` is low for one        Level-1 cycle model at 68
        back, each lane needs 18 SRAM                 cycle after every line with an      wide; bench runs ``narrow``
        accesses in 17 cycles                         odd number of beats                 (68 x 1900) and ``wide``
                                                                                          (68 x 37) with the line-end
                                                                                          idle check
SR-3    Shared-engine macros turned by      Serious   Only R0, R180, MX and MY are        Floorplan check
        90 degrees cannot be made in a                used; the four macros stand
        FinFET process                                upright side by side
SR-4    An asynchronous clear of the        Serious   Handshakes clear on the first       Bench run ``reset``, check of
        handshakes can reach a running                clock edge after ``rst_n`` falls;   ``in_tready`` and every TVALID
        neighbour just before its edge                the logic behind them resets one    from the second edge after
                                                      cycle later                         ``rst_n`` falls
======  ==================================  ========  ==================================  ==============================

3. Findings on the implementation
=================================

A review of the implementation, after the whole sign-off run of run R23,
worked the records, the run table, the reset path and the documents through
against the requirements. Its findings are listed below.

======  ==================================  ========  ==================================  ==============================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==============================
R3-1    Surviving mutants are said to be    Minor     Each survivor of the sign-off's     *dwtm Verification*, section
        argued, but no document lists                 draw (14, 20, 93, 94) is listed     6; sign-off mutants check
        them                                          with module, line and change, and   (28 of 30 and 18 of 20
                                                      why it changes no output. No test   caught)
                                                      can catch them, so none is claimed
R3-2    The review table names bench runs   Minor     The table names the bench's real    Bench run ``narrow``
        that do not exist, and the "not               runs and checks. The largest        (64 x 4095); *dwtm
        checked" list says tiles above                ``HEIGHT`` then, 4095, was stated   Interface*, section 4;
        255 lines are not checked while               in the interface and run at 64      *dwtm Verification*,
        ``narrow`` runs 68 x 1900                     wide                                section 5
R3-3    The run table gives the R23 routed  Minor     Columns for the ECO's own WNS,      ``runs/runs.csv``; *Run R24:
        WNS as -29.7 ps against +1.6 ps               TNS and hold and for sign-off       Clean Rebuild on the Frozen
        in the README, having no column               setup and hold, filled where a      Outline*
        for the ECO or the sign-off                   record gives them
R3-4    ``rst_n`` falling inside an         Serious   The output data registers take      *dwtm Interface*, section 9;
        edge's setup window clears a                  the control reset instead of the    bench run ``reset``; four-
        TVALID one edge after part of its             port clear, so a divided clear      state reset simulation;
        data, so a running receiver takes             never zeroes part of a valid beat.  release run
        a beat with zeroed fields                     The assertion window, the
                                                      resolution time and the MTBF are
                                                      stated; a fall outside the window
                                                      stays a known weakness
R3-5    The README shows the placed         Minor     The README shows the routed layout  ``make picture``
        layout of R22 and R23, not the                of the signed-off run, with the
        signed-off routed one                         notch, the macros' pin edges and
                                                      the pins by edge
======  ==================================  ========  ==================================  ==============================

4. Findings on the fifteen-macro memory plan
============================================

The plans for 15 macros in *dwtm Levels 2 to 5 Engine*, section 8, were
reviewed before any change to the RTL, against the requirements and the
plan alone, by working cases through it and running its models. MP-1 to
MP-6 come from the review of plans A to D, and MP-7 to MP-11 from the
review of plan E that MP-1 led to. The findings are listed below.

======  ==================================  ========  ==================================  ==============================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==============================
MP-1    The plan said no schedule with      Serious   The claim is withdrawn. The bound   Split-step check in the model
        64-bit columns fits at 2048 wide.             of section 8.3 is limited to        tests; *dwtm Levels 2 to 5
        With a split step (an even pass               schedules in which an even row      Engine*, section 8.4, plan E;
        keeps x, d1, s1 and d2 and emits              emits both rows. Plan E is added    run record *Memory Plans for
        only its low row, the next pass               and worked out in a cycle model.    Fifteen Macros*
        completes the column and emits the            It is not built, so DR-1 stays
        high row), even LL1 rows taken at             open
        two columns a cycle and odd rows
        queued, 512 of 512 values are held
        at 2048 x 1 to 4095
MP-2    The bound counts values held in     Serious   Section 8.3 says that the held      *dwtm Levels 2 to 5 Engine*,
        pipeline registers but compares               values include the registers and    section 8.3
        them with SRAM space, so excesses             that a few dozen decide nothing.
        of 28 values (540.4 against 512)              Plan C is left undecided by the
        or 200 to 279 bits are within                 bound
        what about 23 columns in the main
        lane and 24 values in lane 2 hold
MP-3    "The present schedule would fit     Serious   The claim is withdrawn. Section     *dwtm Levels 2 to 5 Engine*,
        up to 1984 wide" counts values,               8.2 says that ports were not        section 8.2
        not ports. At 1984 a level-4 job              checked and where they conflict
        uses line 3 in every cycle while
        its 248-value input row would have
        to lie there, since lines 0 to 2
        have 24 free words
MP-4    Plan C was given 8,392 bits, the    Minor     Corrected to 8,471 bits for plan    *dwtm Levels 2 to 5 Engine*,
        any-engine figure, and plan A in              B in 13-bit values, and 9,828 for   section 8.4
        13-bit values 9,984 bits from the             plan A's measured peak of 756
        bound instead of the measured peak
MP-5    At 2044 wide level 3 has 511        Minor     Both models count the extra         Both memory models of *dwtm
        columns, but the engine issues 512            column of an odd column count.      Levels 2 to 5 Engine*,
        and fills the whole word, so the              The 13-bit any-engine bound then    section 8
        free space is 520 values, not 524             fits up to 2040 wide, not 2044
MP-6    The specification gave 139,264      Minor     The specification gives the         *dwtm Specification*, section
        bits as the need, which is the                column state, the queue and the     3; *dwtm Levels 2 to 5
        five macros' capacity, and the                peak LL2 values. The masking        Engine*, section 8.1
        plan did not say why the masking              macros' spare space is not
        macros' 4,224 spare bits are not              counted, because requirement 3
        used                                          gives them their roles and their
                                                      port load was not worked out
MP-7    The shared slot has no interlock.   Serious   Not fixed. The cycle model now      ``lx_split_schedule.py
        At 1924 x 128 the level-5 job                 gives every job that uses the       --budget``: passes at 1700
        ends 5 cycles before the next                 shared slot a budget of 16 cycles   wide (slack 123 cycles) and
        queued pass, and with the two-                before the next queued pass, and a  fails at 2048 wide (11), in
        sample pipe 7 cycles slower a                 queue write over an unread LL word  ``make test``; sweep of 1540
        queue write lands on an unread                fails it. From 1924 wide the        to 2048 wide: 64 of 256 tiles
        LL4 word                                      predicted margin is 1 to 11         miss the budget at 0, 8, 12
                                                      cycles, so plan E misses the        and 16 added cycles
                                                      budget there. It needs an LL4
                                                      store outside the shared slot or
                                                      more time before the queued pass
MP-8    Tiles that change width: the        Serious   The next tile waits for             Model run of a chain of tiles
        model runs one tile from an empty             ``lx_done``, as today, and the      of 2048, 64, 512, 2044 and 68
        engine, and the drain before the              drain grows from 6,128 to 6,768     wide (``--tiles``): every
        next tile grows from 6,128 to                 cycles at 2048 x 128; the plan      check passes
        6,768 cycles at 2048 x 128                    must state what is cleared at
                                                      ``tile_start``
MP-9    The new parts do not fit. The       Serious   Plan E is not built and DR-1 stays  ``make trial-synth``
        widened lane 2 takes 5,591 cells              open. A plan for 15 macros must     (*Split-Step Trial
        and the two-sample pipe 4,177 in              first show that its logic fits the  Datapaths*); *dwtm Levels 2
        trial synthesis, so with the                  frozen outline at about 64%.        to 5 Engine*, section 8.6;
        queues the block grows by about               Sign-off's memory is no bar: run    run R26
                                                      R26 peaked at 24.1 of 47 GB
        11,000 cells (1,700 um2): about
        120,000 cells and 67% at the
        floorplan, against 351 um2 for
        the macro saved
MP-10   The levels 2 to 5 stream is busy    Serious   Not fixed. The plan must state the  Workload run at 2048 x 128 with
        in 495 of 512 cycles at 2048 x                ``lx_tready`` condition under       ``lx_tready`` low 3% of cycles
        128 (416 today), so nine low                  which requirements 4 and 14 hold,   (to be written)
        ``lx_tready`` cycles fill the                 or size the egress FIFO or part
        egress FIFO and stop level 1,                 level 1 from ``lx_space``
        which then misses the 27-cycle
        latency and idles the input
MP-11   The plan gave 8 cycles of pipe      Minor     Corrected in section 8.5, with the  *dwtm Levels 2 to 5 Engine*,
        latency as the first failure at               smallest margin of 5 cycles. Two    section 8.5
        1924 wide, where 7 fail, and                  single gapped runs at 4,095 lines
        showed margins of 21 cycles where             passed (2048 at 20%, 1924 at 5%)
        1636, 1640 and 1672 wide have 5
======  ==================================  ========  ==================================  ==============================

5. Findings on release 1.0
==========================

A review of release 1.0 (commit fcac2af, run R25) against a clean sign-off
run of the same design found the cases below.

======  ==================================  ========  ==================================  ==============================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==============================
R4-1    Idle clock gating is untested. The  Minor     The specification says when each    ``make gate-check``, in make
        ``l1_horz`` mutant that holds                 gate must block the clock. A        test, CI and make signoff;
        ``flags_h4.valid`` at 1 in                    checker bound into the six gated    planted fault
        ``busy`` keeps that engine's gate             engines fails a run when a gate     ``l1_horz_gate_held_open``;
        open between tiles, and every run             is enabled on such an edge. The     *dwtm Verification*, section 9
        passes                                        sign-off's design check keeps
                                                      benches outside the design, so the
                                                      check runs as a simulation of its
                                                      own. It fails all 12 runs with
                                                      that mutant
R4-2    CI took about 44 minutes at         Minor     The tests and the flow run side     CI log (``[ci]`` lines with
        fcac2af against the aim of 30                 by side, and the early run, the     each part's time); CI at
                                                      constraint checks, the physical     4948c87: 2,063 s
                                                      checks and the equivalence proof
                                                      start when the flow has passed.
                                                      Each part's time is printed. The
                                                      constraint checks on the routed
                                                      layout (1,789 s, two audits one
                                                      after the other) keep CI above
                                                      30 minutes
R4-3    15 of the 20 worst setup            Serious   The lane-2 tap is registered from   Run R26 (*Run R26: Release
        endpoints run from                            the SRAM read data one stage        1.0.1*); run record *Lane-2
        ``lane2_pick1[1]`` through 22                 ahead, so the multiply starts at    Tap and Timer Settings on the
        cells into ``lane2_a_p[1]``                   a register. In release 1.0.1 the    Release Layout*, section 6
        (+1.1 ps), with the capture clock             worst lane-2 endpoint has +10.2 ps
        44 to 54 ps early on a gated                  and none is among the 20 worst.
        branch                                        The early capture is the 5%
                                                      derate on about 300 ps of
                                                      insertion, as in every unit, not
                                                      a fault of the gated branches
R4-4    The flow's timer reads              Serious   The timers part at one full adder   Run record *Setup at SS:
        ``stage1_r1[13]`` at -2.8 ps and              whose three inputs are copies of    Flow's Timer and Sign-Off's*;
        sign-off's at +12.2 ps on the                 one sign bit: the flow's timer      trial layouts T2, T4 and T5;
        same layout, and the ECO acts on              times inputs that carry one signal  run R26
        the flow's figure                             as switching together. With that
                                                      off, the two agree within 0.2 ps.
                                                      The setting is now off in every
                                                      layout stage, and the ECO brings
                                                      every SRAM clock lead back into
                                                      its window after routing, which
                                                      the setting alone had left under
                                                      10 ps in T2 and T4
R4-5    The README gave +3.6 ns as the      Minor     The README and the integration      ``runs/release.rst``, section
        shift mode's setup at SS, where               notes quote +532.9 ps and name the  3; *dwtm Verification*,
        sign-off's figure is +0.533 ns on             path. The verification document     section 6
        the ``rst_n`` maximum delay, and              takes the numbers from recorded
        the ``rst_local`` survivor was                reports, which hold the same 50
        numbered 94 where another run                 changes under different numbers,
        numbered it 97                                and names survivors by change
======  ==================================  ========  ==================================  ==============================

6. Findings on the two-column plan
==================================

The two-column schedule of release 1.1 (*dwtm Levels 2 to 5 Engine*,
sections 2 and 9) was reviewed against the requirements and the plan alone,
by working cases through it at the limits (widths 64, 68, 2044 and 2048,
heights 1 to 5, 17 and 4095, back-to-back tiles that change width, gaps in
LL1, both coefficient streams stalled, reset in the middle of a tile) and by
running its cycle model with LL1 rows at the earliest cycle that the source
rules allow. No serious fault was found. DR-15 to DR-18 are the cases that a
reading of the plan against the requirements gave before the review, and
PF-1 to PF-6 are the review's findings. They are listed below.

======  ==================================  ========  ==================================  ==============================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==============================
DR-15   Two 2048 x 128 tiles back to back.  Serious   The next tile's LL1 starts after    Cycle model: chained tiles
        Every level owes four flush                   ``lx_done``, as in release 1.0.1,   (``--tiles``, and the chain of
        passes after its last row, so the             and the drain stays a figure of     ``--quick``) and the drain of
        next tile's first LL1 row would               its own. The drain is shorter than  every tile against release
        find the lane busy and no queue               release 1.0.1's at 2048 x 128:      1.0.1 (``--compare``);
                                                      5,490 cycles against 6,128          testbench run b2b
DR-16   Short tiles at 2048 wide spend a    Margin    The specification gives the drain   Cycle model at 2048 x 1, 2, 4
        large share of their time in the              and its share of the tile time at   and 17 (``--compare``)
        drain                                         2048 wide for heights 1, 2, 4 and
                                                      17 (*dwtm Specification*, section
                                                      6)
DR-17   ``lx_tready`` low in the pass of    Serious   The condition under which level 1   *dwtm Interface*, section 10;
        an odd LL1 row. The stream is                 is not stopped is stated: at most   cycle model ``--tready``; the
        full there, so the egress FIFO is             three low cycles, consecutive or    stall testbench on the whole
        the whole allowance, and beyond               not, in such a pass. The            block at 2048 x 128
        it level 1 stops                              eight-beat FIFO is kept
DR-18   Joins on one SRAM. At 2044 wide a   Serious   Every free job starts an even       Cycle model: ``--no-join-idle``
        level-2 row has 511 pairs, so a               number of cycles after the tile     fails at 2044 x 4 (line 0
        pass ends on line 0 and the next              start, which idles the lane one     used twice), and
        begins there. At 64 wide a                    cycle after an odd pair count, and  ``--no-short-wait 5`` at
        level-5 flush of two pairs is                 a pass of fewer than ten pairs      64 x 17 (stale state read);
        shorter than the write-back                   waits for the previous pass of its  assertions of the unit
        latency                                       level to write back                 testbench
PF-1    ``lx_tready`` low for three cycles  Margin    As DR-17: the block stops when      As DR-17
        in an odd-row pass stops the                  fewer than four FIFO entries are
        block at every width. At 0.5% of              free, so the allowance is three to
        random low cycles a 2048 x 128                six cycles, not eight. The
        tile stops for 20 cycles                      condition is stated with these
                                                      figures and listed as a weakness
PF-2    The drain at 64, 68, 72, 76, 84     Margin    The drain is longer than release    Cycle model ``--sweep
        and 88 wide is up to 11 cycles                1.0.1's at these narrow widths and  --compare`` over every width
        longer than release 1.0.1's (68 x             shorter everywhere else. The        from 64 to 2048
        17)                                           specification gives these figures
                                                      with the drain of levels 2 to 5
PF-3    At 64, 88, 96, 212 to 232 and 292   Margin    The interlock rests on the LL1      Checker ``tb/dwtm_ll1_check.sv``
        to 304 wide the last free-job                 source rules, which were not        in ``make gate-check`` (every
        issue comes only two cycles before            asserted after the LL1 queue went.  testbench run); assertion in
        the next LL1 pair                             A bound checker now tests the       ``u_lx_vert``; the model with
                                                      rules on the real level-1 output    rows at the earliest cycle
                                                      in every testbench run, and
                                                      ``u_lx_vert`` asserts that no free
                                                      job meets an LL1 pair
PF-4    The plan gave 1.7 columns a cycle   Minor     The specification gives the         *dwtm Levels 2 to 5 Engine*,
        and about 330 cycles for a                    schedule as built: 1.6 columns a    section 2.5
        level-3 pass at 2048 wide, and                cycle, 318 cycles, the interlock
        said a free job's beats leave the             on the last issue, and up to
        row pipe before the next odd-row              ``BEATS`` + 1 beats in ``BEATS``
        pass. The schedule uses 8 pairs in            cycles, which the forced empty
        10 cycles and bounds only the last            cycle after an odd line absorbs
        issue
PF-5    The default sweep of the cycle      Minor     Height 4095 is run explicitly at    Cycle model runs recorded in
        model leaves out height 4095                  the widths of the record, and the   *dwtm Levels 2 to 5 Engine*,
                                                      full sweep includes it              section 6
PF-6    ``LANES`` = 2 is accepted by the    Minor     The schedule is defined for         DR-6, closed
        requirements, and the plan                    ``LANES`` = 4 only. ``LANES`` = 2
        defines one two-column lane                   stays not built (DR-6)
======  ==================================  ========  ==================================  ==============================

7. Findings on setting LANES
============================

The sizing rule of the requirements had not been applied to release 1.1,
because only ``LANES`` = 4 elaborated. Setting ``LANES`` by the rule, and the
two-lane plan that follows from it, were worked against the requirements
and release 1.1 by cases at the limits: the line latency at 512 wide, the
tile boundary at 2048 wide, the stream figures at a line end, and the
macro arrangement at the cell area that a two-lane block is expected to
have. The findings are listed below.

======  ==================================  ========  ==================================  ==============================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==============================
DR-19   The latency has no cycle to spare   Serious   The two-lane path has a budget of   Level-1 cycle model, latency
        at two lanes. At 512 wide with the            its own (*dwtm Specification*,      at every width at two lanes;
        line's last beat taken in cycle 0,            section 2.4). The lanes take each   ``l1_latency_max`` of bench
        columns 508 and 509 leave the                 pair straight from the port         run ``workload``
        ingress in cycle 2 and 510 and 511            register, with the DC shift in the
        in cycle 3, so 3 + 10 + 12 + 2 =              first lane stage, which wins the
        27, and the longer tail of the                cycle back. If no design meets 27,
        horizontal engine or the packing              the block stays at four lanes
        of the last beat makes it 28
DR-20   Two signed-off configurations       Serious   The rule is applied once, on the    *dwtm Specification*, section
        against one design. Release 1.1 is            placed counts of both. The chosen   5, with both counts
        signed off at four lanes without              configuration is the block and the
        the rule, and a two-lane block                other is not laid out on main.
        would be signed off beside it                 Release 1.1 (commit eb178fd, run
                                                      R28) stays the release, buildable
                                                      from its commit, until the
                                                      two-lane block is released
DR-21   The reason for the tile-boundary    Minor     The reason is restated. Both rows   Deviation list, *dwtm
        deviation (DR-8) is false at two              in one line would need about four   Specification*, section 6
        lanes. A 2048-wide line lasts                 samples a cycle through the
        1,024 cycles, and the even line's             horizontal engine and three
        3,072 detail coefficients are 768             coefficients a cycle through
        beats, which the level-1 stream               masking, against the two of the
        could carry within 1,051 cycles               sizing requirement, so DR-8 stands
DR-22   ``line_end_idle_max`` counts the    Minor     A beat offered and not taken at a   ``line_end_idle_max`` of bench
        ingress rhythm as a stall. At two             line end is counted only beyond     run ``workload``, and a run
        lanes the ingress refuses the                 the two-cycle rhythm, and           with input gaps
        cycle after every beat, so the                ``in_idle_in_lines`` counts beyond
        figure would read 1 at every line             W / ``LANES`` per line (*dwtm
        end                                           Specification*, section 2.5)
DR-23   The macro arrangement lies near     Margin    The floorplan script takes the      Floorplan run at the new RTL
        its flip point. About 91,000                  south arm's height from the frozen  freeze; macro legality in the
        placed cells at 0.15 um2 a cell               cell area and chooses the           floorplan check
        are 13,700 um2, close to the area             arrangement (*dwtm Floorplan and
        at which the south arm first                  Constraints*, section 1)
        holds an upright 256x128 with its
        keep-outs
======  ==================================  ========  ==================================  ==============================

8. Findings on the two-lane first pass
======================================

A review of the two-lane block's first pass (runs R29 and R30) against its
documents, its hand-off views and its proofs found the cases below.

======  ==================================  ========  ==================================  ==============================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==============================
R6-1    The reset assertion window reaches  Serious   Both timing models carry the        ``make check-reset-views``, in
        the chip in no hand-off view. It              window as a hold (120 ps) and a     make signoff on the built
        moved from 40 to 200 ps (release              setup (390 ps) constraint on the    models and in make test on
        1.1) to 120 to 290 ps, and the                fall of ``rst_n`` against the       the committed ones: a fall at
        models carried only a rise                    rising edge of ``clk``, and the     100 and 300 ps fails, at 120,
        constraint on ``rst_n``. A chip               ``func`` hand-off SDC carries       200 and 290 ps passes; it
        that re-times release 1.1's reset             input delays of its fall, 120 and   fails on models without the
        against the new model is given no             290 ps (*dwtm Integration Notes*,   window. Release run R31
        check, and a fall 100 ps after the            section 4.1)
        edge clears the port registers
        one edge apart
R6-2    Design documents mix releases.      Serious   Every design document describes     Release run R31's figures
        *dwtm Floorplan and Constraints*              the two-lane block with the         against each document
        gave release 1.0's freeze table,              figures of the release layout and
        run R24's pin spans (``in_*`` up              names the run. Release 1.1's
        to y = 183.2 um on a 175.23 um                figures stand only in *dwtm
        box), an older drop table and                 Release Notes* and the run
        release 1.1's tree figures, and               records
        the integration notes described
        release 1.1
R6-3    Survivor 107 (``job_active`` reset  Minor     The unreset pass fields replay the  The engine's unit bench
        to 1 in ``lx_vert``) was not                  last job taken before the reset.    (restart run and planted
        understood. A pass with unreset               In the twelve runs it never emits   change ``reset-pass``, which
        fields runs after reset and could             and its writes are rewritten by     fails ``beat``); *dwtm
        write an engine SRAM line that                the next load pass. After a reset   Verification*, section 6
        the next tile reads                           between complete tiles it sends
                                                      the last level-5 beats again. The
                                                      held bench has no such case and
                                                      stays as it is
R6-4    ``l1_vert`` at four lanes was       Minor     The four-lane drain has no wait     ``make equiv-release-units``
        unproven against release 1.1. Its             register and is release 1.1's;      (*dwtm Verification*, section
        register ``drain_wait``, used only            the two-lane drain is written out   13.4); the synthesized
        at two lanes and 0 at four, had no            in full beside it. The two-lane     netlist compared with R30's
        partner in release 1.1                        netlist is byte-equal to R30's, so
                                                      the layout is unchanged
R6-5    CI took 2,400 s at 3fad981 and      Minor     The constraint and physical checks  CI run of the release commit
        1,773 s at 311f7d4, near its                  of the routed layout share one      (*Run R31: Release 2.0*)
        30-minute aim                                 sign-off run, which exports,
                                                      extracts and times the layout once
                                                      and runs both constraint audits
                                                      side by side. No check is dropped
======  ==================================  ========  ==================================  ==============================
