Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it, and its single-SRAM derivative once more against
the requirements, the plan, release 2.0's flow and RTL and the kit's SRAM
views (rows G-1 to G-4). Each row gives the failing case as found, its
severity, the fix now in the specification, the run that covers it and
whether that run exists and passes today.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - A disabled carrier's chains are held in synchronous reset with their
       clock stopped, so their registers keep power-up values and the sum
       adds them.
     - The root clock gate runs through the block reset but not while the
       ``carrier_en`` pin alone holds the chain in reset; the least reset
       length of 16 cycles covers every gated stage; the up
       path is also cleared on the first datapath edge of every burst;
       ``test_mode`` overrides the held reset.
     - bench ``straps``, ``reset``; gate-level simulation from all ones;
       four-state reset simulation
     - bench passes; four-state reset simulation of the synthesized netlist
       passes; the sign-off command's gate-level runs pass at both levels
       (runs/, T4 and T6)
   * - R2
     - high
     - SRAM contents after reset, scan, a stop or a delay change are replayed
       (1,024 samples of random data at the first wake).
     - A fill counter forces zero until the delay's worth has been written;
       the delay is taken only at a wake; no events before the first commit.
     - bench ``delay``
     - passes
   * - R3
     - high
     - Idle power stays above 15% of full load with only the chains gated.
     - Every top unit outside the timing loop and parser is clock-gated in
       idle; chain configuration behind write-enable gates.
     - idle-power script on the final netlist with the ``workload`` windows
     - 13.93% for the block and 8.33% for the partition from the workload's
       activity on release 1.1's databases (idle-power script, runs/ R5 and
       C3); the top's ungated clock tree is 30% of idle power (Unit sizes
       and idle power by unit)
   * - R4
     - medium
     - A stopped chain freezes ``out_valid``, so a bus loses its strobe or
       strobes every cycle.
     - Output stage on the ungated branch; ``out_valid`` follows the ungated
       phase counter; ``out_data`` is zero while inactive.
     - bench ``idle``, ``workload``
     - passes
   * - R5
     - medium
     - A commit in the last 2 cycles of a frame loses the new table's cycle-0
       event.
     - Swap at the first boundary at least 4 cycles after the commit reaches
       the sequencer; two-entry lookahead.
     - bench ``swap``
     - passes
   * - R6
     - medium
     - Top port stages leave reset two cycles before the chains and take
       samples that the chains drop.
     - Port stages are released on the chains' edge; the first accepted edge
       E+3 is specified.
     - bench ``reset``
     - passes
   * - R7
     - medium
     - Event tables at the spine centre block the sums and their routing.
     - The spine centre (347 um) holds no macro; the tables sit either side,
       against the pin-free stretch of partition edge.
     - top placement, then global route with its congestion map
     - top routed with no global-route overflow (runs/, T3 and T7)
   * - R8
     - medium
     - The strobe latency counted from the frame counter is 4, not 3.
     - Latency counted from the frame counter: exactly 4 edges, no stage may
       be added for a far instance.
     - bench ``swap``, ``gate``; latency script
     - bench and latency script pass (4 cycles in all four chains)
   * - S1
     - high
     - Leaving reset 5 ms away from the pilot, only the VCXO moves the frame
       counter, so alignment takes about 50 s while gates switch half a frame
       off.
     - The first detection aligns the frame counter once; events only in
       frames that begin LOCKED; the loop holds while no pilot is found.
     - bench ``loop``
     - passes
   * - S2
     - high
     - A wake during a long drain clears the fill counter and drops the rest
       of the previous burst.
     - A wake clears the fill counter only in a stopped chain; during a drain
       it cancels the stop and keeps the delay line.
     - bench ``gate``, ``delay``
     - passes
   * - S3
     - high
     - A reset in idle cannot pass the clock-gated chain distribution, so the
       chains keep their old state.
     - The distribution's reset register is on the ungated clock; every top
       clock gate is open from reset assertion until the release has passed
       all reset stages.
     - bench ``reset``
     - passes
   * - S4
     - medium
     - Four chains switching in one frame cycle need four entries; the late
       ones miss the latency limit or block the table.
     - One entry carries the actions of all four chains for one frame cycle;
       cycles rise strictly within a table.
     - bench ``swap``
     - passes
   * - S5
     - medium
     - Shadow writes between a commit and its swap change the table being
       committed.
     - Shadow writes and further commits are refused (status 4) from the
       commit until the swap.
     - bench ``packets``, ``swap``
     - passes
   * - S6
     - medium
     - Gating the antenna input stage freezes the uplink chains' valid and so
       ``fh_tx``'s strobe in idle.
     - The ``ant_rx_valid`` register stays on the ungated clock; only the
       antenna data register is gated.
     - bench ``idle``
     - passes
   * - B1
     - medium
     - A phase-counter realignment while a chain runs leaves wrong samples
       in the down path, which has no reset, so the chain's output is
       undefined from the realignment until it next stops.
     - None in the RTL. The interface specification (Downlink and uplink
       streams, Sample phase) allows a change of a stream's cadence only
       while both chains of that direction are stopped, and leaves a running
       chain's outputs undefined until its next stop.
     - bench ``reset`` (first sample after reset in each of the 5 phases),
       ``idle`` (both streams change phase with every chain stopped)
     - passes

The R rows come from the first review of the plan, the S rows from the
second and the B row from building. A first fix of R1 ran the clock for 8
cycles of any reset, counted by a counter that was not itself reset. A
gate-level simulation from a random start failed on it, since a counter that
powers up at its end value never opens the clock. The chain now tells a block
reset from a strap-held one by its ``carrier_en`` pin.

The weakness in row B1 is not fixed in the RTL, which is frozen. The host
rule in the interface specification keeps the block out of it. The bench
checks only the allowed case, since the model stops with an error when a
realignment meets an active chain.

A gap in the specification came up while tests were written for the
surviving mutants. It did not say which PILOT_CYCLE value an acquisition
uses when a write lands beside the pilot, and the model and the RTL read it
in different cycles. The plan now gives the RTL's cycles (Pilot correlator
and acquisition), the model follows, and the ``loop`` run covers them.

Release 1.3 change
------------------

Release 1.3 adds the lock-lost flag (SYNC_STATUS bit 4) and block revision 2
to release 1.2's masks as a metal-only ECO (interface specification, Lock
lost and Revisions). Its work order was reviewed by reading it against the
interface specification, the top's RTL, the release 1.2 records, the
metal-only stage and the sign-off command's help. Row L1 is the change
itself, and the E rows are that review's findings. The make targets named
here are those of commit 8c09dab, which rebuilds release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - L1
     - high
     - A host that polls SYNC_STATUS cannot see a loss of lock that
       recovered between two of its reads, and cannot tell the new part from
       the old one.
     - SYNC_STATUS bit 4 sets one edge after ``locked`` falls and clears only
       at an answered read of 007, a fall at that edge winning. ID reads
       7DA00002. The flag sets from a registered copy of ``locked``, because
       the path into ``locked`` itself had +0.581 ns in release 1.2 and
       starts at the parser's decode.
     - bench ``lock_lost``; hand-built mutants (``make lock-lost-mutants``);
       sign-off equiv and rtl of the patched netlist
     - passes at both levels; all nine mutants caught; equiv and rtl
       prove the patched netlist (runs/, C5)
   * - E-1
     - high
     - A read of 007 that fails its CRC is answered (code 3), so "an
       answered read clears it" would clear the flag that the rule keeps.
       The RTL takes the value on a strobe that reads and writes of 007,
       017 and 107 all present as index 7.
     - Only a read of 007 answered with code 1 clears the flag. The strobe is
       the parser's top-read strobe, which a CRC failure, a broadcast, a write
       and an unmapped or table address never raise.
     - bench ``lock_lost`` (CRC-failed, broadcast and other-unit reads, write
       to 007, reads of 017, 107 and a chain register between a loss and the
       clearing read); mutants for the CRC-failed, broadcast and 017 cases
     - passes (C5)
   * - E-2
     - high
     - The metal-only stage cannot stitch a new register into a scan chain,
       and the scan shift script fails on any spare flop on a chain.
     - The two ECO registers stay off the chains. The floorplan and scan
       check and the scan shift script name them with the reason, and give
       the scanned-register count.
     - ``make scan-shift``; ``scripts/check_floorplan.sh`` on the final
       database
     - passes: 12,988 scanned registers, both ECO registers named off the
       chains (C5); ``make scan-check-faults`` refuses an unnamed clocked
       spare flop
   * - E-3
     - high
     - Leaves are clustered to the Liberty fanout limit of 8, so the nearest
       leaf may have no free slot. A new sink moves every register on its
       leaf, the stage reroutes more nets than it touches, and top hold
       slack was +0.023 ns. The spare ties are tie-low only.
     - Both registers sit on ``clknet_5_18_0_clk_regs``, an ungated leaf of
       6 sinks (8 after). RESET_B is held by the tie-high of ``locked``'s own
       register. The whole top's timing and the flat timing are judged, not
       the touched nets alone.
     - sign-off timing of the top; ``make flat-timing``
     - passes: top +0.147 / +0.029 ns, flat the same, leaf 27 ps later at
       slow (C5)
   * - E-4
     - medium
     - Both levels' spare lists come from one final-stage script, so marking
       used spares there would rewrite the partition's spare list. The
       hand-off comparison defaulted to the release 1.0 list.
     - The stage writes the used spares in a top-only file. ``make
       handoff-compare`` defaults to the release 1.2 list, and ``make
       signoff`` holds the partition's files to it byte for byte.
     - ``make signoff`` step partition-unchanged
     - passes: 12 of 12 partition files byte-identical (C5)
   * - E-5
     - high
     - A byte-for-byte rebuild of release 1.2's top had never been shown, and
       the 1.3 tree's RTL differs from 1.2's.
     - ``make base`` rebuilds release 1.2 from a separate tree of commit
       2c43561 at 4 threads and holds all 24 hand-off files to the
       README's SHA-256 before any ECO work.
     - ``make base``; ``make base-check-faults``
     - passes: 24 of 24 files byte-identical in B1 and C5;
       ``make base-check-faults`` refuses a changed netlist

Release 2.0 changes
-------------------

Release 2.0 rebuilds every layer from release 1.3's RTL, with the lock-lost
registers synthesized like any other logic, to win back idle-power margin
and cells that the 1.x records show spent without need. The function does
not change. The work order was reviewed by reading it against the
requirements, the design plan's clocking, test and spare sections, the size
and idle-power record, both tree stages and the sign-off command's timing
help. Rows C1 to C5 are the changes, F-1 to F-4 that review's findings, and F-5 and F-6 what clean run C6 found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - C1
     - high
     - The tree builder balances latency with chains of ``sg13g2_buf_8``,
       80 on each partition's ungated branches and 78 at the top, which
       toggle in every cycle: 4.36 mW in idle, 29% of the block's idle
       power in release 1.3.
     - In the partition the clock gates and free-running registers of the
       ungated side sit behind one buffer (``clk_ungated_buffer``), so they
       share their delay. Every delay chain is then rebuilt from
       ``dlygate4sd3_1`` cells and a few ``buf_2``, matched to the chain's
       delay at both corners and trimmed on the measured arrival at its end.
     - ``make idle-power``; ``make clock-crossings``; sign-off clocks check
     - partition idle 1.065 mW against 1.960 in C5; block idle 9.19% of full load (C7; 8.94% in C6)
   * - C2
     - medium
     - The filters' coefficient and pair selects are decoded from the
       free-running phase counter, so the logic behind the stopped filters
       switches in idle, 0.33 mW per partition.
     - The down and up paths take ``ph`` through the root gate's enable and
       see 0 while it is low. Every datapath edge follows a cycle with the
       enable set, so no register loads a different value.
     - locked bench and gatesim at both levels; ``make idle-gating``;
       mutants and coverage
     - bench and gatesim pass at both levels; mutants 27 of 30 and 29 of 30, coverage unchanged
   * - C3
     - medium
     - ``repair_tie_fanout`` gives every tied pin a tie of its own: 14,101
       of the block's cells.
     - ``share_ties`` (``flow/common/ties.tcl``) gives one tie to up to 7
       nearby pins within 80 um, a partition or table pin counting twice at
       the top because of its diode.
     - tie count in the tree stage's log; sign-off electrical, antenna and
       strict antenna checks
     - 2,138 ties in the block against 14,101 (C7); no electrical or antenna violation on a tie net; the strict antenna markers of C6 were not on a tie net (F-5)
   * - C4
     - medium
     - The top repaired hold at the tree stage on the platform's single
       clock wire resistance, and 300 of its 406 repaired endpoints passed
       on the final wiring without a hold cell (release 1.2 record, Top
       hold cells).
     - Hold in both modes is repaired at global routing (fix E1 of release
       1.2), with the same margin of 0.15 ns.
     - hold cells of the final database (``scripts/hold_cells.tcl``); sign-off
       hold at both corners
     - 674 top hold cells against 822 (C7; 568 in C6), top hold +0.076 ns; 50 of the 100 worst top setup endpoints pass through one (0.669 ns on average), listed as open
   * - C5
     - medium
     - The lock-lost registers of release 1.3 are unscanned spares on a
       full leaf.
     - They are synthesized, placed and scanned like any other register, and
       the scan check's list of ECO registers is empty.
     - ``make scan-shift``; ``scripts/check_floorplan.sh``; ``make
       scan-check-faults``
     - 12,990 scanned registers (C7), no named ECO register; make scan-check-faults refuses a clocked spare flop
   * - F-1
     - high
     - Removing the balancing delay buffers would move the port registers
       out of the port window: most ungated sinks are pin registers, and
       clocked early they leave the mean by several hundred ps against a
       500 ps window, while the port budgets assume both sides at the mean.
     - The delay is kept and made cheaper (C1), on every ungated sink, port
       register or not. The port window is a target above power (at most
       0.35 ns), and the paths between ungated and gated sinks are listed
       before and after, flat in all four contexts.
     - sign-off port skew at both levels; ``make clock-crossings`` on C5 and
       C6
     - port skew 0.165 ns partition, 0.328 ns top (C7, limit 0.35 ns); crossings all positive in C7
   * - F-2
     - high
     - The top padded its tree to the middle of the partition view's min and
       max clock tree paths, which moves with the partition's earliest sinks
       and not with its registers.
     - The partition's views stage writes its mean register arrival at each
       corner (``tda_chain_CORNER_arrival.txt``), and the top balances against
       it. The block's mean insertion delay is given at three corners
       against release 1.3's.
     - ``cts_balance.txt`` of the top; ``make clock-crossings`` (insertion
       delay); integration notes
     - block mean insertion 3.714 / 2.282 / 1.493 ns at slow / typical / fast against 3.958 / 2.423 / 1.580 (C7), written into the integration notes
   * - F-3
     - high
     - With hold repair at global routing, a hold buffer in front of an event
       table pin leaves the tree stage's diode on the driver's net (run R4,
       8 strict markers).
     - The partition and table diodes are placed by the global-route stage
       after hold repair and before antenna repair
       (``flow/tarn_tda/macro_diodes.tcl``), each on the net that reaches its
       pin.
     - ``make strict-antenna``; sign-off antenna check
     - sign-off antenna check passes at the top; strict check 0 markers at both levels (C7)
   * - F-4
     - medium
     - Spare clusters carried only tie-lows, and leaves are clustered at 8
       sinks, so a register ECO found no tie-high and no free leaf load once
       ties are shared.
     - Every cluster has a tie-high of its own. Spare flops are clocked while
       the tree is built and tied again after, so a leaf with a free load
       stays beside each. The spare check reports the nearest such leaf for
       each spare flop, and a register trial goes through the metal-only
       stage at the top.
     - ``make spare-check``; ``make spare-check-faults``; ``make
       eco-register-trial``; ``make eco-trial``
     - spare check passes at both levels: leaf with a free load within 24.6 um (partition) and 41.5 um (top) of every spare flop (C7); trials X4, X5 and X6 on C7's databases give SIGNOFF PASS with their frozen tables
   * - F-5
     - high
     - The strict antenna check of C6's partition GDS found 10 markers, all on
       one gate: ``u_sram_low``'s ``A_ADDR[4]``. Its net reaches both SRAMs
       from one buffer over a Metal4 trunk, and the branch to ``u_sram_low``
       runs 157 um on Metal3 that joins the trunk, the driver and the two
       diodes that antenna repair had put on the net only over Metal4. Up
       to Metal3 the gate sees 14.7 um2 of Metal2, most of it the SRAM's own,
       and 31.4 um2 of Metal3 with no diffusion: a cumulative ratio of 230
       against 200. The router's check leaves out the SRAM's own Metal2 (its
       LEF gives 12.2 um2, 61 times the gate area) and read 168, and the
       kit's deck credits the diffusion that only Metal4 joins, so both
       passed it. It was not a tie net.
     - Every SRAM signal input of the partition (address, data, enables; 88
       per partition) gets a diode 2.5 um outside its pin edge, placed by the
       global-route stage after hold repair as the top already does for its
       event tables (``flow/tda_chain/macro_diodes.tcl``). Tied inputs keep
       their tie's diffusion on the net, and clock pins are left as the tree
       built them.
     - ``make strict-antenna`` at both levels; sign-off antenna check; placed
       cell count
     - 0 strict markers at both levels (C7; the top's C6 markers were the partition's copies); 88 diodes a partition, 113,338 placed cells in the block
   * - F-6
     - medium
     - ``make signoff`` started ``clock-crossings`` beside the top's sign-off
       run, whose report it reads, so the step failed in C6 on a missing file
       and passed when run after it.
     - ``clock-crossings`` lists both levels' sign-off reports as order-only
       prerequisites, whose rule runs the sign-off command where a report is
       missing, and ``scripts/signoff_all.sh`` runs it after the top's
       sign-off. ``make strict-antenna`` checks both levels side by side and
       reports each before it fails.
     - ``make -n clock-crossings`` with no reports; C7's step log
     - C7's step log runs clock-crossings after tarn_tda-signoff, all 15 steps pass
   * - G-1
     - high
     - At 1,269.6 um the derivative's partition leaves about 297 um of
       macro-free spine centre against the floorplan check's 300 um, since
       each event table sits 12 um beyond its partition's control pins,
       which start at the partition's middle.
     - The partition core is 1264.32 um wide, the narrowest on the Metal4
       pitch pair whose die reaches 1,273 um (1273.92 um).
     - floorplan check on the derivative's top (``check_floorplan.sh
       tarn_tda_1k``)
     - 300.96 um of spine centre (M1 and C8)
   * - G-2
     - high
     - A second ``chain_delay_line`` or a new wrapper under ``rtl/chain`` or
       ``rtl/common`` changes release 2.0's build through its globs: two
       definitions of the module, and a new synthesis key.
     - The derivative's delay line and ``sram_1024x32`` sit in
       ``rtl/chain_1k``, named only by the derivative's design files,
       configuration and stage keys.
     - release 2.0's stage keys under the old and new ``flow/stages.py``;
       ``make -n`` of release 2.0's targets before and after
     - 36 of 36 stage keys unchanged on C7's build; ``make -n`` of 45
       targets unchanged
   * - G-3
     - medium
     - A two-cycle capture at the pin register, or a later ``dly_sample``,
       puts every delayed sample one tick late.
     - The derivative keeps release 2.0's schedule and its pin register:
       read in ``ph`` = 7, read data registered at the end of ``ph`` = 8,
       ``dly_sample`` at the end of ``ph`` = 9.
     - the locked ``delay`` case on the derivative, RTL and both gate levels
     - passes at RTL (M1) and in the sign-off runs' RTL and gate-level
       benches at both levels (C8)
   * - G-4
     - medium
     - A two-cycle exception checked only by a bench of its own is not
       checked at a release, and flat timing that can't link the 1024x32
       leaves the read path untimed across the levels.
     - No exception: the read path keeps release 2.0's pin register and is a
       single-cycle path, +0.224 ns routed (C8). Flat timing of the
       derivative reads the 1024x32's Liberty.
     - the derivative's flat run (``make flat-timing DERIVATIVE=1k``)
     - +0.224 / +0.058 ns flat (C8), the read path the worst
