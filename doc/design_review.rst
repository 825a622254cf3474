Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each row gives the failing case as found, its
severity, the fix now in the specification, and the run that covers it. The
column *status* says whether that run exists and passes today.

First review
------------

====  ========  ==========================================  ===============================================  ==========================  ==========
id    severity  failing case                                fix                                              covered by                  status
====  ========  ==========================================  ===============================================  ==========================  ==========
R1    high      A disabled carrier's chains are held in     The root clock gate is enabled while the        bench ``straps``,           open
                synchronous reset with their clock stopped,  chain's reset is asserted, for the first 8     ``reset``; gate-level
                so their registers keep power-up values and  cycles of a strap-held reset. The least        simulation from all ones;
                the sum adds garbage                         reset length of 16 cycles covers every gated   four-state reset
                                                            stage. ``test_mode`` overrides the held reset.  simulation (planned)
R2    high      SRAM contents after reset, scan, a stop or   Fill counter forces zero until the delay's      bench ``delay``
                a delay change are replayed (1,024 samples   worth has been written; the delay is taken
                of random data at the first wake)            only at a wake; no events before the first
                                                            commit makes the active table valid.
R3    high      Idle power stays above 15% of full load      Every top unit outside the timing loop and      bench ``workload`` (power
                with only the chains gated                   parser is clock-gated in idle; chain            windows); idle-power
                                                            configuration behind a write-enable gate.       script (planned)
R4    medium    A stopped chain freezes ``out_valid``, so    Output stage on the ungated branch;             bench ``idle``,
                a bus loses its strobe or strobes every      ``out_valid`` follows the ungated phase         ``workload``
                cycle                                        counter; ``out_data`` zero while inactive.
R5    medium    A commit in the last 2 cycles of a frame     Swap at the first boundary at least 4 cycles    bench ``swap``
                loses the new table's cycle-0 event          after the commit reaches the sequencer; two-
                                                            entry lookahead.
R6    medium    Top port stages leave reset two cycles       Port stages are released on the chains' edge;   bench ``reset``
                before the chains and take samples that      first accepted edge E+3 is specified.
                the chains drop
R7    medium    Event tables at the spine centre block the   Spine centre of about 360 um holds no macro;    top placement and global
                sums and their routing                      tables sit either side against the pin-free     route (planned)
                                                            stretch of partition edge.
R8    medium    Strobe latency counted from the frame        Latency counted from the frame counter:         bench ``swap``, ``gate``;
                counter is 4, not 3                          exactly 4 edges, no stage may be added for a    latency script (planned)
                                                            far instance.
====  ========  ==========================================  ===============================================  ==========================  ==========

Second review
-------------

====  ========  ==========================================  ===============================================  ==========================  ==========
id    severity  failing case                                fix                                              covered by                  status
====  ========  ==========================================  ===============================================  ==========================  ==========
S1    high      Leaving reset 5 ms away from the pilot,     The first detection aligns the frame counter    bench ``loop``
                only the VCXO moves the frame counter, so   once (UNLOCKED to LOCKED); events are issued
                alignment takes about 50 s while gates      only in frames that begin LOCKED; the loop
                switch half a frame off                     holds while no pilot is found.
S2    high      A wake during a long drain clears the fill  A wake clears the fill counter only in a        bench ``gate``, ``delay``
                counter and drops the rest of the previous  stopped chain; during a drain it cancels the
                burst                                        stop and keeps the delay line.
S3    high      A reset in idle cannot pass the clock-      The distribution's reset register is on the     bench ``reset``
                gated chain distribution, so the chains     ungated clock; every top clock gate is enabled
                keep their old state                         from reset assertion until the release has
                                                            passed all reset stages.
S4    medium    Four chains switching in one frame cycle    One entry carries the actions of all four       bench ``swap``
                need four entries; the late ones miss the   chains for one frame cycle; cycles rise
                latency limit or block the table            strictly within a table.
S5    medium    Shadow writes between a commit and its      Shadow writes and further commits are refused   bench ``packets``,
                swap change the table being committed       (status 4) from the commit until the swap.      ``swap``
S6    medium    Gating the antenna input stage freezes the  The ``ant_rx_valid`` register stays on the      bench ``idle``
                uplink chains' valid and so ``fh_tx``'s     ungated clock; only the antenna data register
                strobe in idle                               is gated.
====  ========  ==========================================  ===============================================  ==========================  ==========
