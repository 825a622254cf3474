Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each row gives the failing case as found, its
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
     - A phase-counter realignment while a chain runs gives wrong outputs for
       up to 9 groups, because the down path has no reset. With the
       converters' fixed cadence it can happen only once, before any chain is
       woken.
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
