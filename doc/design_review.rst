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
DR-1    At 2048 wide, levels 2 to 5 need    Serious   A second 256x32 macro holds the     Shared-engine cycle model at
        139,264 bits of column state and              LL row buffer. Open: 16 macros      2048 wide; bench runs
        queues against 131,072 in four                against the 15 required             ``wide``, ``b2b`` and
        256x128 macros                                                                    ``heights`` at 2048 wide;
                                                                                          README open items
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
DR-6    ``LANES`` = 3 cannot be built       Serious   ``LANES`` is 2 or 4. Only 4 is      Elaboration check in the top
                                                      built so far; 2 is open             level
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
        checked" list says tiles above                ``HEIGHT``, 4095, is stated in the  Interface*, section 4;
        255 lines are not checked while               interface and run at 64 wide        *dwtm Verification*,
        ``narrow`` runs 68 x 1900                                                         section 5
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
