Tarn-TDA interface specification
================================

This is what is seen at the ports and registers of ``tarn_tda`` and of its
partition ``tda_chain``, in enough detail to verify the block from. The
design behind it is in the Tarn-TDA design plan. Cycle k is the
interval from rising edge k to rising edge k+1. An input sampled at edge k is
applied before that edge, and an output "in cycle k" is driven from a
register loaded at edge k.

Block ports
-----------

================================  ===  =====  ==========================================
port                              dir  edge   meaning
================================  ===  =====  ==========================================
``clk``                           in   south  115.2 MHz clock
``rst_n``                         in   south  synchronous reset, active low
``fh_rx_data[31:0]``              in   west   fronthaul stream: sample (valid) or
                                              configuration word (idle)
``fh_rx_valid``                   in   west   sample strobe, once every 5 cycles
``fh_tx_data[31:0]``              out  west   uplink sum (valid) or status word (idle)
``fh_tx_valid``                   out  west   sample strobe
``ant_rx_data[31:0]``             in   east   antenna converter stream (uplink)
``ant_rx_valid``                  in   east   sample strobe, once every 5 cycles
``ant_tx_data[31:0]``             out  east   downlink sum
``ant_tx_valid``                  out  east   sample strobe
``vcxo_word[15:0]``               out  south  VCXO steering word, 32768 at mid-range
``vcxo_update``                   out  south  one-cycle strobe with each new word
``strap_unit_id[3:0]``            in   south  the unit's address on the configuration channel
``strap_carrier_en[1:0]``         in   south  carrier 1 and 0 enable
``scan_en``, ``test_mode``        in   south  scan shift and test mode, 0 in function
``scan_in[7:0]``                  in   south  scan chain inputs
``scan_out[7:0]``                 out  south  scan chain outputs
================================  ===  =====  ==========================================

A sample is 32 bits: I in bits 31:16 and Q in bits 15:0, each 16-bit two's
complement. The converters deliver one sample every 5 cycles, and the block
delivers one on each output bus every 5 cycles, whether or not a chain is
active. A bus whose chains are all inactive carries zero samples. A bus
whose two carriers are both disabled carries no samples at all.

Straps are static: they may change only while ``rst_n`` is 0.

Reset
-----

``rst_n`` must be low for at least 16 consecutive edges. If it is first
sampled low at edge A, the block runs normally up to edge A+2 and is in
reset from edge A+3. If it is first sampled high at edge E, the block
ignores its inputs up to edge E+2 and takes its first input sample,
configuration word and strap value at edge E+3. From reset:

- every output bus strobes every 5 cycles with zero data, at a cadence that
  follows the first input valid after reset;
- ``vcxo_word`` is 32768 and ``vcxo_update`` is 0;
- the frame timer is UNLOCKED and no event is issued;
- no status word is sent until a packet asks for one.

Downlink and uplink streams
---------------------------

Both chains of one direction take the same input sample, and their outputs
are added per rail with saturation to 16 bits. ``fh_rx`` feeds the downlink
chains and ``ant_tx`` carries their sum. ``ant_rx`` feeds the uplink chains
and ``fh_tx`` carries their sum in its valid cycles.

With delay 0, the first sample of a group (``ph`` = 0), sampled at edge t,
first affects the output sample in cycle t+129, and the group's two later
samples first affect the same output. The output samples then come every 5
cycles. Each sample of delay adds 15 cycles. The exact arithmetic is in the
design plan.

An inactive chain contributes zero, and so does a chain whose carrier is
disabled. A chain is active from the edge at which its wake takes effect
until its drain has ended.

Sample phase
~~~~~~~~~~~~

Each chain counts the 15 cycles of its group from the strobes of its input
stream. A strobe that falls off the 5-cycle grid of the strobes before it
realigns the phase counters of both chains of that direction (design plan,
Chain phase counter). After a reset the counters start at 0, and the first
strobe realigns them unless it falls on ``ph`` = 0, 5 or 10. Later it
happens only when the stream's cadence changes, for example when a converter
restarts or a pause in the stream ends off the grid. No register write
realigns the counters, and a block reset starts them again.

The cadence of ``fh_rx_valid`` may change only while both downlink chains are
stopped, and that of ``ant_rx_valid`` only while both uplink chains are
stopped. Before such a change the host closes the chains of that direction
and waits until STATUS bit 0 reads 0 in both, or it holds the block in reset.
A realignment of stopped chains is harmless, and they run on the new phase
from their next wake. Either way the output bus of that direction has one
strobe interval of 4, 6, 7 or 8 cycles at the realignment instead of 5. If a
chain is active at a realignment, its output samples are undefined from then
until it next stops.

Configuration packets
---------------------

A configuration word is carried on ``fh_rx_data`` in a cycle where
``fh_rx_valid`` is 0. Bits 31:24 are its tag and bits 23:0 its payload. An
idle cycle whose tag is not one of C5 to C8 (hex) carries no configuration
word. A packet is four words in four consecutive idle cycles. Sample cycles
between them are skipped.

====  ====  ===========================================================
word  tag   payload, bits 23:0
====  ====  ===========================================================
W0    C5    [23:20] unit, [19:16] op, [15:12] sequence number, [11:0] address
W1    C6    data[31:8]
W2    C7    [23:16] data[7:0], [15:0] CRC[31:16]
W3    C8    [23:16] 0, [15:0] CRC[15:0]
====  ====  ===========================================================

The CRC is CRC-32 with polynomial 04C11DB7 (hex), initial value FFFFFFFF, no
reflection and no final XOR (the check value of the ASCII string
"123456789" is 0376E6E7). It covers 7 bytes: the three payload bytes of W0,
the three of W1 and bits 23:16 of W2, most significant bit first. W3 bits
23:16 are ignored.

A packet ends early, and is dropped without a status, when an idle cycle
after W0 does not carry the next word of the packet. If that word is a W0,
it starts a new packet.

A packet with unit equal to ``strap_unit_id`` is addressed to this unit. A
packet with unit F is a broadcast: it is executed but never answered. Other
units' packets are ignored. A packet addressed to this unit or broadcast
whose CRC fails is counted in CRC_ERRORS and not executed. If it is
addressed to this unit, it is answered with status 3.

======  =============================================================
op      command
======  =============================================================
1       write ``data`` to ``address``
2       read ``address``
3       commit the shadow event table (address and data ignored)
other   not executed, status 5
======  =============================================================

Command timing
~~~~~~~~~~~~~~

Let t be the edge at which W3 is sampled. A command takes effect as follows:

=============================  ==========================================
command                        effect
=============================  ==========================================
top register write             new value held from cycle t+2
shadow table write             SRAM written at edge t+2
chain register write           new value held in the chain from cycle t+4
commit                         reaches the sequencer in cycle t+2
top register or table read     value taken in cycle t+2
chain register read            value taken in cycle t+5
=============================  ==========================================

Every answer enters the status queue in cycle t+6, whatever its command,
so answers leave in the order of their packets. It reaches ``fh_tx`` four
cycles later at the earliest.

Status words
~~~~~~~~~~~~

A status answer is three words on ``fh_tx_data`` in three consecutive idle
cycles of ``fh_tx`` (cycles where ``fh_tx_valid`` is 0). The answers in the
queue are sent in order. An answer's S0 goes out in the first idle cycle of
``fh_tx`` that is at or after cycle t+10 and after the previous answer's S2. A sample cycle between the
words of an answer delays the rest of it; a sample is never displaced. An
idle cycle with no status word carries 0.

====  ====  =============================================================
word  tag   payload
====  ====  =============================================================
S0    D5    [23:20] unit, [19:16] code, [15:12] sequence number, [11:0] address
S1    D6    data[31:8]
S2    D7    [23:16] data[7:0], [15:0] frame number
====  ====  =============================================================

The unit is ``strap_unit_id``. The sequence number and address are the
packet's. The frame number is the one held when the command took effect,
except for an accepted commit, where it is the number of the first frame
run on the new table.

====  ==================  ==================================================
code  meaning             data
====  ==================  ==================================================
0     write done          the data written
1     read done           the value read
2     commit accepted     0
3     CRC error           the packet's data field as received
4     refused             the packet's data; a shadow-table write or a
                          commit while a commit waits for its swap
5     bad command         the packet's data; a write to a read-only or
                          unmapped address, a read of an unmapped address,
                          or an unknown op
====  ==================  ==================================================

An answer enters the queue at most once every 4 cycles, and three idle
cycles of ``fh_tx`` come in every 4, so a queue of two answers never
overflows.

Address map
-----------

==============  =========================================
address (hex)   target
==============  =========================================
000 to 03F      top registers
100 to 1FF      shadow event table, entries 0 to 255
200 to 23F      ``u_chain_dl0`` registers 00 to 3F
240 to 27F      ``u_chain_dl1`` registers
280 to 2BF      ``u_chain_ul0`` registers
2C0 to 2FF      ``u_chain_ul1`` registers
==============  =========================================

Other addresses are unmapped. A read of the shadow table returns the shadow
entry. The active table cannot be read.

Top registers
~~~~~~~~~~~~~

=======  ===============  ====  ===========  ======================================
address  name             mode  reset        fields
=======  ===============  ====  ===========  ======================================
000      ID               ro    7DA00002     [31:8] block identifier 7DA000,
                                             [7:0] revision (2)
001      CONTROL          rw    00000001     [0] loop enable; [1] write 1 to drop
                                             lock (reads 0)
002      FRAME_LENGTH     rw    001193FF     [20:0] last frame cycle (1,151,999)
003      PILOT_CYCLE      rw    00000190     [20:0] expected frame cycle of the
                                             detected pilot sample (400)
004      PILOT_THRESHOLD  rw    0000003C     [6:0] least matching chips (60)
005      LOOP_GAINS       rw    00000440     [7:0] KP (64), [15:8] KI (4)
006      VCXO_WORD        rw    00008000     [15:0]; writable only with the loop
                                             disabled (else status 5)
007      SYNC_STATUS      ro    0            [0] locked, [1] active table valid,
                                             [2] commit waiting, [3] active table,
                                             [4] lock lost, [27:16] last timing
                                             error
008      FRAME_NUMBER     ro    0            [15:0]
009      CRC_ERRORS       rw    0            [15:0], saturating; a write clears it
=======  ===============  ====  ===========  ======================================

Unused bits read 0 and are ignored on write. A FRAME_LENGTH below 999 is
taken as 999. When a write to CRC_ERRORS and a CRC failure fall in one
cycle, the write wins and the count is 0.

The frame counter is compared with FRAME_LENGTH two cycles late: it wraps at
edge e when it holds, in cycle e-1, the FRAME_LENGTH held in cycle e-3. A
FRAME_LENGTH write with W3 at edge t thus counts for the wraps from edge t+5
on, and if the counter is above the new length in cycle t+4, it counts on to
2,097,151 and wraps. Which PILOT_THRESHOLD a pilot's detection meets, and
which PILOT_CYCLE and FRAME_LENGTH its timing error and an acquisition's
counter correction use, is given in the design plan (Pilot correlator and
acquisition). A PILOT_CYCLE write with W3 just after an acquiring pilot can
take effect for the correction but not for the error. We leave these cases
to the host, who writes the frame length once after reset and PILOT_CYCLE
only while no acquisition can happen, for example while the frame timer is
LOCKED.

Lock lost
~~~~~~~~~

SYNC_STATUS bit 4 records a loss of lock that the host may not see in bit 0,
because the frame timer can lose lock and acquire again between two reads.
It is set when ``locked`` (bit 0) falls, whatever the cause: 4 frames in a
row without a counted detection (design plan, Pilot correlator and
acquisition), or a CONTROL write of 1 to bit 1 while LOCKED. A write of 1 to
CONTROL bit 1 while UNLOCKED sets nothing. The flag is set at the edge after
the fall: if bit 0 is 1 in cycle c and 0 in cycle c+1, bit 4 is 1 from cycle
c+2.

Only a read of address 007 that is answered with code 1 clears the flag. Its
value is taken in cycle t+2, and the flag is 0 from cycle t+3. A fall that
sets the flag at edge t+3 (bit 0 is 1 in cycle t+1 and 0 in cycle t+2) wins,
so the flag stays 1 and the next read reports it. That read's own answer
shows bit 0 as 0 and bit 4 as it was before the fall. A loss is thus
reported once, and never lost. Only a loss at a frame boundary can meet a
read so, since a drop-lock write would need the read's own W3.

Nothing else clears it: not a read of 007 whose CRC fails (code 3), a
broadcast read of 007, another unit's packet, a write to 007 (code 5), nor a
read of another address with the same low bits, such as 017 (code 5), shadow
entry 107 or a chain register. Reset clears it. In cycle terms, with F the
flag, L bit 0 and R an answered read of 007 taking its value in the cycle:

    F(c+1) = (L(c-1) and not L(c)) or (F(c) and not R(c))

Chain registers
~~~~~~~~~~~~~~~

Each chain has its own copy at its base address.

=======  ==========  ====  =====  =============================================
offset   name        mode  reset  fields
=======  ==========  ====  =====  =============================================
00       CHAIN_ID    ro    --     [31:16] 7DA1, [1] ``strap_dir``,
                                  [0] ``strap_carrier``
01       NCO_DOWN    rw    0      phase step per input slot, 2^-32 turn
02       NCO_UP      rw    0      phase step per output slot, 2^-32 turn
03       DELAY       rw    0      [10:0] delay in carrier samples; values above
                                  1,024 are taken as 1,024
04       STATUS      ro    0      [0] active, [1] draining, [3:2] gate state
                                  (0 closed, 1 ramp up, 2 open, 3 ramp down),
                                  [4] open pending, [26:16] fill count
=======  ==========  ====  =====  =============================================

DELAY is taken into use only at a wake of a stopped chain, so a change
written during a burst or a drain waits for the next start. NCO_DOWN and
NCO_UP take effect at the next slot.

Event table and switch points
-----------------------------

An entry is 32 bits: [31] valid, [28:27] ``ul1``, [26:25] ``ul0``,
[24:23] ``dl1``, [22:21] ``dl0``, [20:0] frame cycle, other bits 0. Actions
are 0 none, 1 wake, 2 open, 3 close. The rules are in the design plan. The
cases where requests meet:

- Two chains switching in one frame cycle use one entry, and both gates
  change on the same edge.
- A commit is followed by a swap at the first frame boundary at least 4
  cycles after the commit reaches the sequencer. A shadow-table write or a
  commit taking effect at any edge up to and including the swap's edge is
  refused (status 4) and changes nothing. From the next edge on, writes go
  to the new shadow table, which holds the previously active one.
- A wake during a drain cancels the stop, and the delay line keeps its
  contents and fill count.
- A DELAY write during a drain waits for the next start.
- A configuration write that meets a hardware update of the same register
  in one cycle wins.

Switch-point latency: when the frame counter holds an entry's cycle c in
cycle X, each named chain's gate state register takes the action at edge
X+4, in all four chains alike.

Frame timing outputs
--------------------

``vcxo_word`` changes only together with a one-cycle ``vcxo_update``. A loop
update after a frame boundary at edge B shows in cycle B+4. A VCXO_WORD
write shows in cycle t+2, as any top register write.

Partition pins
--------------

``tda_chain`` has all its pins on one edge. Every input is registered at its
pin and every output is driven from a register.

=======================  ===  ==========================================
pin                      dir  meaning
=======================  ===  ==========================================
``clk``                  in   clock
``rst_n``                in   block reset from the top's distribution register
``carrier_en``           in   0 holds the chain in reset with its clock stopped
``in_data[31:0]``        in   input samples, from the top's port register
``in_valid``             in   input strobe
``strap_carrier``        in   carrier number, tied at the top
``strap_dir``            in   0 downlink, 1 uplink, tied at the top
``sw_strobe``            in   one-cycle switch-point strobe
``sw_action[1:0]``       in   0 none, 1 wake, 2 open, 3 close
``cfg_wr``, ``cfg_rd``   in   one-cycle register write or read
``cfg_addr[5:0]``        in   register offset
``cfg_wdata[31:0]``      in   write data
``cfg_rdata[31:0]``      out  read data
``chain_active``         out  the datapath clock runs
``out_data[31:0]``       out  output samples, zero while inactive
``out_valid``            out  strobe at every output slot
``scan_en``              in   scan shift enable
``test_mode``            in   forces clock gates on and overrides reset
``scan_in[3:0]``         in   scan chain inputs
``scan_out[3:0]``        out  scan chain outputs
=======================  ===  ==========================================

With ``cfg_wr`` sampled at edge s, the register holds the new value from
cycle s+1. With ``cfg_rd`` sampled at edge s, ``cfg_rdata`` holds, from cycle
s+1 until the next read, the value that the register holds in cycle s+1, so a
write sampled at the same edge is seen. ``sw_strobe`` sampled at edge s changes
the gate state at edge s+1. ``chain_active`` is driven from the chain's
activity register.

Further rules
-------------

These settle cases that the sections above leave open. The testbench and the
reference model hold to them.

Registers and answers
~~~~~~~~~~~~~~~~~~~~~

- "Value taken in cycle X" means the value that the register holds in cycle X.
- Top addresses 00A to 03F and chain offsets 05 to 3F are unmapped. A write
  to a read-only register (top 000, 007, 008; chain 00, 04) gets status 5.
- FRAME_LENGTH and DELAY read back as written (21 and 11 bits). The limits of
  999 and 1,024 apply where the value is used.
- A write-done answer carries the packet's data as received.
- The frame number in S2 is the one held in cycle t+2, or t+4 for a chain
  write answered with code 0, t+5 for a chain read answered with code 1. For
  an accepted commit it is the number held in cycle t+5 plus 1.
- Unit F is always a broadcast, even when ``strap_unit_id`` is F. Its CRC
  failures are counted. CRC_ERRORS counts at edge t+2.
- A command to a chain whose carrier is disabled is answered as if done
  (code 0, or code 1 with data 0) and has no effect, but a write to offset
  00 or 04 and any command to offsets 05 to 3F get code 5.
- A shadow-table read is allowed while a commit waits for its swap.
- ``ant_tx_data`` is 0 in cycles where ``ant_tx_valid`` is 0.

Chains
~~~~~~

- The realigning cycle of the phase counter counts as an input slot: its
  sample is x[3g] and ``acc_down`` advances after it.
- The fill counter counts every tick while the chain is active, also at
  delay 0, and keeps its value over a stop until the next wake clears it.
  STATUS shows each count from the cycle after its tick.
- An open during the warm-up also cancels a drain. A close during a drain does
  not restart it.
- A wake and a DELAY write taking effect on one edge: the wake loads the old
  value.
- ``chain_active`` rises at the edge at which the wake takes effect and falls
  at the edge after the last drain tick.
- The interpolator's three phases sum to 32772, 32766 and 32766, so a constant
  input comes out with a small ripple (10000 gives 10001, 9999, 9999).

Frame timing
~~~~~~~~~~~~

- Detections in the 7 cycles after an acquiring detection are ignored. The
  frame that holds the correction makes no loop update and counts no miss.
  A detection tracked in that frame counts as in any other frame, so it sets
  the error field.
- A detection belongs to the frame that holds the cycle 4 cycles after the
  fronthaul input register holds the detected sample, since only then is it
  known. It is acquired or tracked by the lock state held in that cycle.
  Loop enable is read in the last cycle of the frame, and the gains in the
  first cycle of the next.
- SYNC_STATUS bits 27:16 hold the clamped error of the last counted detection
  from the cycle of the correction, or of the counted detection plus 8.
- A write of 1 to CONTROL bit 1 clears the miss count. A frame that began
  LOCKED still issues its events after it.
- After a frame counter correction the sequencer issues nothing more in that
  frame. It resumes at the next boundary.
- The counter's wrap at 2,097,151 counts as a boundary.
- The sequencer compares the counter with an entry's cycle for equality.

Reset and test
~~~~~~~~~~~~~~

- Before the first reset nothing at the outputs is defined.
- A reset drops every pending command, strobe and unsent answer.
- ``scan_en``, ``test_mode`` and ``scan_in`` are not registered at the port:
  a register there would sit in the scan chains that they control. Both
  ``test_mode`` and ``scan_en`` are held constant in each mode.

Revisions
---------

=========  =================================================================
revision   change
=========  =================================================================
1          first release
2          SYNC_STATUS bit 4, lock lost (Top registers, Lock lost), added so
           that a host that polls SYNC_STATUS sees a loss of lock that
           recovered between two of its reads. ID reads 7DA00002.
=========  =================================================================

The revision is ID bits 7:0. Revision 2 is made from revision 1's masks by a
metal-only change, so the two parts differ only in these two registers.

Derivative ``tarn_tda_1k``
--------------------------

``tarn_tda_1k`` is the same block built with one 1024x32 SRAM
(``RM_IHPSG13_1P_1024x32_c2_bm_bist`` behind ``sram_1024x32``) in each
partition's delay line, in place of the two 512x32. Its ports, pins,
registers, reset, modes and latencies are those given above, and ID reads
7DA00002 as in revision 2, since nothing that software can see differs. The
delay range stays 0 to 1,024 samples, and every case above holds for it
unchanged. Its module names are those of release 2.0 (``tarn_tda``,
``tda_chain``, ``chain_delay_line``).

The delay line keeps release 2.0's schedule. The read command is held in
``ph`` = 7 and the SRAM reads at the edge that ends it, the write command
is held in ``ph`` = 8, the read data is registered at the SRAM's pins at the
edge that ends ``ph`` = 8, and the delayed sample (or zero, or the bypass
sample) is loaded at the edge that ends ``ph`` = 9. A write without a read
leaves the SRAM's outputs unchanged. Nothing in the SRAM is trusted after
reset, scan or a stop.
