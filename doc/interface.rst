==========================================
Luino-FBA ports and registers
==========================================

.. sectnum::
   :suffix: .

Ports
=====

The block has five interfaces besides its clocks, resets and scan ports. The
groups are listed below. Every input is registered before any logic, and
every output comes straight from a register.

=====================  ========  =========  ===========================================
Group                  Prefix    Clock      Kind
=====================  ========  =========  ===========================================
Codeword stream in     cw\_      core_clk   AXI4-Stream, 64-bit, pulled by request
Symbol stream out      sym\_     core_clk   AXI4-Stream, 32-bit
SFN ticks              sfn_tick  core_clk   one bit per group
Memory port            mem\_     noc_clk    AXI4 manager, 128-bit data, 32-bit address
Registers              csr\_     cfg_clk    AXI4-Lite target, 32-bit data, 12-bit address
Interrupt              csr_irq   cfg_clk    level
Scan                   scan\_    scan_clk   16 chains, shift mode only
=====================  ========  =========  ===========================================

Clocks, resets and scan
-----------------------

The clock, reset and scan pins are listed below.

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
core_clk      in   1      1.0625 GHz main clock
cfg_clk       in   1      531.25 MHz, core_clk divided by 2 upstream, edge aligned
noc_clk       in   1      800 MHz fabric clock, asynchronous
scan_clk      in   1      100 MHz shift clock
core_rst_n    in   1      core domain reset, active low, asynchronous assertion
cfg_rst_n     in   1      register domain reset, active low
noc_rst_n     in   1      fabric domain reset, active low, shared with the fabric
scan_mode     in   1      1 selects scan_clk at every root mux
scan_en       in   1      1 forces every clock gate on and selects the scan inputs
scan_in       in   16     chain inputs
scan_out      out  16     chain outputs
============  ===  =====  ==========================================================

In mode ``func`` scan_mode and scan_en are held at 0 and scan_in is held
still. The resets and their minimum lengths are given in section 8.

Codeword stream
===============

The codeword stream is pulled. The block names the channel it accepts next
and the exact number of beats, and the source presents exactly those beats.

===============  ===  =====  ======================================================
Port             Dir  Width  Description
===============  ===  =====  ======================================================
cw_req_valid     out  1      request open (level)
cw_req_tid       out  7      channel of the open request
cw_req_beats     out  9      beats requested (58 to 351)
cw_tvalid        in   1      beat valid
cw_tready        out  1      beat accepted in a cycle with cw_tvalid
cw_tdata         in   64     codeword bits, bit 0 first
cw_tid           in   7      channel of the beat
cw_tlast         in   1      not used
===============  ===  =====  ======================================================

Request
-------

When cw_req_valid rises, cw_req_tid and cw_req_beats are valid. They stay
constant until the cycle in which the last requested beat is accepted
(cw_tvalid and cw_tready both 1). cw_req_valid is low in the cycle after that
acceptance at least, and a new request can rise in the cycle after that. The
beat count depends on the applied modulation and the channel's codeword
phase, as listed below.

=========  ==========  ==========
Mode       Phase 0     Phase 1
=========  ==========  ==========
4QAM-NR    59          58
4QAM       117         117
16QAM      234         234
32QAM      293         292
64QAM      351         351
=========  ==========  ==========

Beats
-----

The source presents exactly cw_req_beats beats, all with cw_tid =
cw_req_tid. cw_tready is 0 while no request is open. A source may present the
first beat of a channel before the request for it opens, and must then hold
it, because AXI4-Stream does not allow it to be withdrawn. The beat is
accepted only if the request that opens next names its channel. Otherwise it
is a wrong-TID beat as described below and stalls the stream until a core
reset, so a source presents a beat early only for a channel that it knows
comes next. cw_tready is a register and rises for at most one cycle in
three, so the block takes at most one beat every three cycles. cw_tvalid may
drop between beats.

A beat whose cw_tid differs from cw_req_tid while a request is open is a
source error. It is never accepted, and TID_ERRORS counts it once for as long
as it stays presented. A new count follows when the presented TID becomes
wrong again after a cycle with a matching TID or without cw_tvalid. A change
from one wrong TID to another is not counted again. The open request stays
open, so a source that keeps a wrong beat presented stalls the stream, which
is the source's fault.

cw_tlast is not used, because the codeword boundary follows from the beat
count.

The stream and the resets
-------------------------

core_rst_n also resets the codeword source. An open request is dropped by
both sides, and the source restarts every channel at a codeword boundary.
cw_req_valid and cw_tready are 0 from core_clk edge 4 of the reset (section
8.2) until the core is ready again (STATUS bit 0), and the first request after
a core reset is for the first due channel from channel 0 on. A cfg or noc
reset alone does not touch the stream.

Symbol stream
=============

The symbol stream is a standard AXI4-Stream. Once sym_tvalid is high, the
data holds until sym_tready is 1.

============  ===  =====  ======================================================
Port          Dir  Width  Description
============  ===  =====  ======================================================
sym_tvalid    out  1      symbol valid
sym_tready    in   1      sink ready
sym_tdata     out  32     {Q[15:0], I[15:0]}, two's complement
sym_tid       out  7      channel
sym_tlast     out  1      last body symbol of the frame
sym_tuser     out  2      [0] header symbol, [1] first symbol of the frame
============  ===  =====  ======================================================

A frame leaves as its header symbols (sym_tuser[0] = 1, the first of them
with sym_tuser[1] = 1) followed by its 3,780 body symbols in output order,
the last with sym_tlast = 1. Header symbols carry I = Q = +8,192 or -8,192,
the body's mean power, and the header-to-body power ratio of GB 20600-2006
is set after the block. sym_tvalid stays 1 from a frame's first header
symbol to its last body symbol. Frames leave whole and in open order, and
frames of different channels never interleave. The next frame's header
follows the last body symbol without a gap when its frequency-interleaver
bank is full. Back-pressure on sym_tready stops the output and, through the
banks, the rest of the pipeline. No symbol is lost or repeated.

A core reset ends the frame in progress at core_clk edge 4 of the reset
(section 8.2). sym_tvalid is 0 from that edge until a new frame is ready, and
the next symbol is the first header symbol of a frame. A cfg reset alone does
not touch the stream. After a noc reset alone the frames that had DRAM
accesses open still leave, with correct framing, headers and TPS, but with
undefined data labels. A later frame's delayed data label is undefined as
well when its byte was to be written by one of those frames. This affects up
to 170 frames of each channel at M = 240 and up to 510 at M = 720.

SFN ticks
=========

sfn_tick[g] (8 bits, core_clk) is the tick of SFN group g. Every cycle in
which it is 1 gives one due frame to every channel with enable = 1 and
sfn_group = g in its mode word, so a bit held at 1 for two cycles gives two.
Ticks of several groups in one cycle are all counted. A channel's due count
saturates at 3. Ticks count while CTRL.run is 0, and frames open only while
it is 1. A tick in the same cycle as a mode write of the channel counts with
the new enable and group when the write reaches the mode table in that cycle
or earlier, and with the old ones otherwise, so the order is free for a tick
within one cycle of the write's completion. The effect of a tick on all 128
channels is complete within 256 core cycles.

Ticks are ignored while the core is in reset or clearing its tables.

Memory port
===========

The memory port is an AXI4 manager on noc_clk. The signals are listed below.
Fixed values are driven as constants.

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
mem_awvalid    out  1      write address valid
mem_awready    in   1
mem_awid       out  7      always 0
mem_awaddr     out  32     16-byte aligned
mem_awlen      out  8      0 to 4 (1 to 5 beats)
mem_awsize     out  3      3'b100 (16 bytes)
mem_awburst    out  2      2'b01 (INCR)
mem_wvalid     out  1
mem_wready     in   1
mem_wdata      out  128
mem_wstrb      out  16     0 on byte lanes outside the segment
mem_wlast      out  1
mem_bvalid     in   1
mem_bready     out  1
mem_bid        in   7      not used (every write uses ID 0)
mem_bresp      in   2      other than OKAY counted in WRITE_ERRORS
mem_arvalid    out  1
mem_arready    in   1
mem_arid       out  7      burst-table entry index
mem_araddr     out  32     16-byte aligned
mem_arlen      out  8      0 to 4
mem_arsize     out  3      3'b100
mem_arburst    out  2      2'b01
mem_rvalid     in   1
mem_rready     out  1
mem_rid        in   7      entry index of the burst
mem_rdata      in   128
mem_rresp      in   2      other than OKAY counted in READ_ERRORS, data still used
mem_rlast      in   1      releases the entry
=============  ===  =====  ==========================================================

Addresses and data
------------------

Every access belongs to one channel's 2 MiB window at MEM_BASE[31:21] +
channel x 2 MiB, and its address follows the ring plan of the specification
(section 4). Every MEM_BASE value is allowed. Window addresses wrap at 4 GiB,
so with MEM_BASE = 0xFFE0_0000 channel 0 takes the top 2 MiB and channel 1
starts at address 0. A burst never crosses a 4 KiB boundary and has at most
5 beats. Within a write beat, the bytes of the segment carry WSTRB = 1 and
every other lane WSTRB = 0. Each label is one byte, with its constellation
code in bits [7:6].

Ordering
--------

The fabric may reorder reads between IDs, interleave their beats and delay
any channel. Each AXI ID is used by at most one outstanding read, so read
beats of one ID always belong to one burst. Writes use one ID and their B
responses return in order. The block itself guarantees the following at the
port, and a testbench monitor can check them.

* No AW is issued while a read of an overlapping byte range of the same
  window is outstanding, and no AR while a write of an overlapping range
  awaits its B.
* A W beat is sent only for an AW that the block has already placed on
  mem_aw (it may be sent before mem_awready), and every W burst has exactly
  AWLEN + 1 beats with WLAST on the last.
* A read of a channel's frame f returns bytes that every write of the
  channel's earlier frames has already changed, and that no write of a later
  frame has changed.

The block accepts one transfer on each of AW, W and AR at most every second
noc_clk cycle, and it holds mem_bready and mem_rready low only when its
FIFOs are nearly full.

Error responses
---------------

An R beat with RRESP other than OKAY, EXOKAY included, is counted in
READ_ERRORS and its data is still written to the read transposer, so the
frame leaves on time with whatever data came. A B with BRESP other than
OKAY, EXOKAY included, is counted in WRITE_ERRORS and the write is treated as
done. Neither stops the block. Each counter change sets its IRQ_STATUS bit.

The port and the resets
-----------------------

The memory port and u_noc form one reset unit, described in the
specification (section 6.4). Its behaviour at the port is as follows.

A core reset alone stops new AW and AR from the noc_clk edge given in
section 8.2. An AW or AR already valid on the port stays valid until
accepted. The W bursts of every AW that is on the port or accepted are
completed with WSTRB = 0 beats. mem_bready and mem_rready are held high and
every outstanding B and R is accepted and dropped, and an error response
among them is not counted. The fabric therefore sees a complete and legal
sequence, and no response of the old accesses reaches the new ones.

A noc reset alone resets the fabric too. Every mem\_ valid output and ready
output is 0 from noc_clk edge 3 of the reset (section 8.2) until the reset
handshake has completed. Nothing from before the reset is completed,
repeated or waited for. The first AW or AR after the reset belongs to a
frame that started after the handshake or to the next segment of a frame in
flight.

A cfg reset alone does not touch the port.

Registers
=========

Port
----

The register port is an AXI4-Lite target on cfg_clk.

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
csr_awvalid    in   1
csr_awready    out  1
csr_awaddr     in   12     byte address, bits [1:0] ignored
csr_wvalid     in   1
csr_wready     out  1
csr_wdata      in   32
csr_wstrb      in   4      byte enables, honoured on RW and W1C registers
csr_bvalid     out  1
csr_bready     in   1
csr_bresp      out  2      OKAY, SLVERR or DECERR
csr_arvalid    in   1
csr_arready    out  1
csr_araddr     in   12     byte address, bits [1:0] ignored
csr_rvalid     out  1
csr_rready     in   1
csr_rdata      out  32
csr_rresp      out  2      OKAY or DECERR
csr_irq        out  1      OR of IRQ_STATUS & IRQ_ENABLE, one cfg cycle after a change
=============  ===  =====  ==========================================================

AW, W and AR are accepted independently, and each ready is high at most one
cycle in three. One write and one read can be in progress at a time. A write
takes its response once both its address and data have arrived.

Register map
------------

The registers are 32 bits wide. An address that is not listed answers
DECERR, and a read of it returns 0. A write to a read-only register, or to a
register bit that is not defined, changes nothing and answers OKAY. Reset
values are 0 unless the table says otherwise.

=======  ============  ======  =============================================================
Offset   Name          Access  Fields
=======  ============  ======  =============================================================
0x000    ID            RO      32'h4C46_0200, [15:8] base-layer revision, [7:0] metal
                               revision
0x004    CTRL          RW      [0] run: frames open only while 1
0x008    STATUS        RO      [0] core ready, [1] noc link up, [2] idle
0x00C    IRQ_STATUS    W1C     [0] read error, [1] write error, [2] frames lost,
                               [3] codeword TID error
0x010    IRQ_ENABLE    RW      same bits as IRQ_STATUS
0x014    MEM_BASE      RW      [31:21] window base, [20:0] read 0
0x018    FRAMES_SENT   RO      frames sent since core reset, wraps
0x01C    FRAMES_LOST   RO      noc resets that hit open DRAM accesses
0x020    READ_ERRORS   RO      R beats with RRESP other than OKAY
0x024    WRITE_ERRORS  RO      B responses with BRESP other than OKAY
0x028    TID_ERRORS    RO      codeword beats presented with a wrong TID
0x030    MODE_CHANNEL  RW      [6:0] channel for MODE_CMD
0x034    MODE_LO       RW      staged mode word bits [31:0]
0x038    MODE_HI       RW      staged mode word bits [63:32]
0x03C    MODE_CMD      WO      [1:0] 1: write the staged word to the mode table at
                               MODE_CHANNEL, 2: read the mode table at MODE_CHANNEL into
                               MODE_LO and MODE_HI, 0 and 3: nothing. [31:2] ignored,
                               reads 0
=======  ============  ======  =============================================================

The five counters count from 0 after a core reset and wrap at 2^32. Their
values are sampled copies at most two core cycles old. IRQ_STATUS bit i is
set when the matching counter changes and is cleared by writing 1. The
return to 0 at a core reset does not set it.

FRAMES_LOST counts a noc reset if, when the core side takes the fabric's
reset request, a read is outstanding or a write is still to be issued or
awaits its B response. A noc reset that meets a core reset or a reset
handshake already running is not counted.

ID[15:8] is the revision of the block's base layers and ID[7:0] its metal
revision. Release 1.2 read 32'h4C46_0100, had no idle bit (STATUS[2] read
0) and other PN generators (specification, section 10.1). STATUS[1] is 0
while noc_rst_n is low, from the fourth core_clk edge after its fall at the
latest, and until the reset handshake after its release has completed.
STATUS[2] is 1 while no frame is in flight and no DRAM write is outstanding.
It is 0 from a frame's open to its last symbol on sym\_, and after that for
as long as a write of the frame is still to be issued or awaits its B
response.
With the core ready and the link up, an idle block therefore reads STATUS =
32'h7. It does so at the first access after a core reset, with CTRL.run = 0
once every frame has left and its writes have been answered, and at the end
of a noc reset that found no frame in flight (32'h5 while noc_rst_n is low
and while its handshake runs). The specification (section 10.2) derives the bit from the busy flags.

Mode word
---------

A channel's mode word has 64 bits. Reserved bits are written as given and
read back.

==========  ============  =========================================================
Bits        Field         Meaning
==========  ============  =========================================================
[0]         enable        1: the channel takes due frames from its SFN group
[3:1]       mod           0 4QAM-NR, 1 4QAM, 2 16QAM, 3 32QAM, 4 64QAM
                          (5 to 7 read back as written and act as 64QAM)
[4]         m720          0: M = 240, 1: M = 720
[6:5]       hdr           0 PN420, 1 PN595, 2 PN945 (3 acts as PN945)
[7]         pn_rotate     1: the PN420 or PN945 start state advances every frame
[10:8]      sfn_group     SFN tick that gives this channel its frames
[15:11]     tps_info      TPS information (specification section 5.5)
[63:16]     reserved
==========  ============  =========================================================

A new mod takes effect at the channel's first frame that opens at codeword
phase 0. m720, hdr, pn_rotate, tps_info and enable take effect at the next
frame open. A change of m720 makes the first frame under the new M wait until
the channel's DRAM accesses under the old M are complete (specification
section 4.4). The data labels of the frames after a change of M come from the
new M's rings, which hold older contents until the delay line has filled.

Mode command
------------

Only MODE_CMD[1:0] is decoded, and bits [31:2] are ignored. A write with
MODE_CMD[1:0] = 1 or 2 starts an access to the mode table in the core
domain, and its B response is sent only after the access has completed
there. MODE_CMD[1:0] = 0 or 3, or a write with csr_wstrb[0] = 0, does
nothing and answers OKAY. A mode command answers SLVERR when the core is
not ready when it arrives or when a core reset begins while it waits
(section 6.6). The mode table is cleared by the core reset in that case
anyway.

Where requests meet
-------------------

The outcome is fixed, or the order is stated to be free, wherever two
requests can meet on one register or resource, as listed below.

==========================================  ===============================================
Case                                        Outcome
==========================================  ===============================================
Write and read of one register in the       Order free: the read returns the old or the
same cycle                                  new value, never a mix
W1C of an IRQ_STATUS bit in the cycle its   The bit stays set
counter changes
Mode write (MODE_CMD 1) pending in the      The write is done first and the frame uses the
cycle a frame of that channel opens         new word
Mode write arriving after a frame open      The word takes effect at the channel's next
has read the channel's word                 frame
MODE_CMD 2 and a mode write of the same     Requests are served one at a time. A read
channel                                     returns the word before or after the write,
                                            whole
Two SFN ticks in one cycle                  Both are counted, each for its own group
Tick and a mode write of the same channel   Order free within one cycle of the write's
                                            completion (section 4)
MEM_BASE written while a frame is in        Takes effect when the block is next idle.
flight or a write awaits its B              Frames that open before then keep the old
                                            window (section 6.7)
Codeword beat with a wrong TID              Not accepted, counted once per presentation
==========================================  ===============================================

The registers and the resets
----------------------------

While the core is in reset, held by the reset unit, or clearing its tables,
csr_awready, csr_wready and csr_arready stay 0. Accesses wait and none is
refused. The readies fall at cfg_clk edge 3 of a core reset (section 8.2),
so an access can still be accepted at cfg_clk edges 1 to 3. A MODE_CMD
accepted up to edge 3 answers SLVERR unless its B response was raised at
cfg_clk edge 2 or earlier. After a core reset the mode table reads
0 for every channel, so every channel is disabled, and software writes the
mode words again. FRAMES_SENT and the other counters restart at 0.

A cfg reset alone returns every register of the cfg domain to its reset
value (CTRL.run = 0, MEM_BASE = 0, IRQ_ENABLE = 0, IRQ_STATUS = 0,
MODE_CHANNEL, MODE_LO and MODE_HI = 0) and ends any open access without a
response. A mode command that has already reached the core completes there,
and no command is created by the reset. A MODE_CMD 2 cut off in this way
does not load MODE_LO and MODE_HI, which stay 0. csr\_ ready outputs are 0
from cfg_clk edge 3 of the reset (section 8.2) until the reset is released
and a command cut off by it has finished in the core. CTRL.run = 0 stops
further frame opens, and frames already open leave.

A noc reset alone does not touch the registers. STATUS bit 1 is 0 while
noc_rst_n is low and until the reset handshake has completed, and
FRAMES_LOST counts the reset as section 6.2 gives.

Changing MEM_BASE
-----------------

Each frame uses MEM_BASE as it stood when the block was last idle (STATUS[2] =
1) and opening no frame, taken no later than the CTRL.run value that lets
the frame open. A write made while frames are in flight therefore takes
effect when the block is next idle, and no frame uses two windows. Software changes MEM_BASE in
four steps.

1. Write CTRL.run = 0 and wait for its write response.
2. Read STATUS until bit 2 is 1.
3. Write MEM_BASE.
4. Write CTRL.run = 1.

A STATUS read that is accepted in the cfg cycle of the B response of the
CTRL.run = 0 write or later, and that returns bit 2 = 1, guarantees that no
frame opens until CTRL.run is written 1 again. This holds also when a frame
was about to open as run was cleared. The earliest such read, accepted at
the cfg edge of the B handshake, takes the busy flags as they stand after
the fifth core edge from the one at which CTRL.run fell, one core cycle
after the last frame that run could still start has raised them. The
specification (section 10.3) gives the cycles.

The interleaver's history lies under the old window. Frames that open
under the new window leave with correct framing, headers and TPS, but a
delayed data label whose stream position was written before the change is
undefined. This affects the first 170 frames of each channel at M = 240
and the first 510 at M = 720 (specification, section 10.3). The first DRAM
access under the new window is the AR of branch 1 of the first frame that
opens. For channel c and frame number f its address is MEM_BASE plus
c x 2 MiB plus ((72 x (f mod S_1) - M) mod (72 x S_1)), with bits [3:0]
cleared, where S_1 is 8 at M = 240 and 16 at M = 720.

A cfg reset returns the register MEM_BASE to 0, but every frame keeps the
window under the base from before the reset and leaves with its data. This
holds for the frames in flight and for a frame that opens in the cycles
after the reset on the run value from before it, because the core takes
the register only while the block is idle and opening no frame, and at the
same core edges as CTRL.run. CTRL.run is 0 after the reset, so software
writes MEM_BASE again before it sets CTRL.run.

Interrupt
=========

csr_irq is a level on cfg_clk, high while any bit of IRQ_STATUS & IRQ_ENABLE
is 1. It follows IRQ_STATUS one cfg cycle later and is 0 during and after a
cfg reset.

Resets at the ports
===================

Each reset alone
----------------

The table below gives, for each reset alone, what happens at each port
group. No port accepts a transfer while the logic behind it is in reset or
held by the reset unit.

==========  ===========================  ============================  ==========================
Port        core_rst_n alone             noc_rst_n alone               cfg_rst_n alone
==========  ===========================  ============================  ==========================
cw\_        request dropped, cw_tready   no effect                     no effect (run = 0 stops
            0 until core ready                                         new frames)
sym\_       frame in progress ends,      frames with open DRAM         no effect
            sym_tvalid 0                 accesses leave with
                                         undefined data labels
sfn_tick    ignored until core ready     no effect                     no effect
mem\_       AW and AR stop, open W       all valid and ready outputs   no effect
            bursts finished with         0 until the handshake ends,
            WSTRB = 0, B and R sunk      nothing completed
csr\_       ready outputs 0 until core   no effect (STATUS[1] = 0      registers to reset values,
            ready, open MODE_CMD ends    while low and until the       ready outputs 0, open
            with SLVERR                  handshake ends)               access ends unanswered
==========  ===========================  ============================  ==========================

Reset assertion
---------------

Each reset pin passes a two-flop synchronizer on its own clock, so the ports
keep working for a few edges after the pin falls. Edge 1 of a reset is the
first rising edge of its own clock that takes the pin low, and the cfg_clk
edges of a core reset are counted from core_clk edge 1 on. The table below
gives the edge at which each port group takes the state in its last column.
Up to and including that edge the port works as usual, so a transfer can
still be accepted there.

==========  ========  ======================  ============================================
Reset       Port      Edge                    State from that edge
==========  ========  ======================  ============================================
core_rst_n  cw\_      core_clk 4              cw_req_valid and cw_tready 0
core_rst_n  sym\_     core_clk 4              sym_tvalid 0
core_rst_n  sfn_tick  core_clk 4              due counts cleared, every channel disabled
core_rst_n  csr\_     cfg_clk 3               csr_awready, csr_wready and csr_arready 0
core_rst_n  mem\_     noc_clk 3 after         no new AW or AR, the drain of section 5.4
                      core_clk 3              follows
noc_rst_n   mem\_     noc_clk 3               every valid and ready output 0
cfg_rst_n   csr\_     cfg_clk 3               every valid and ready output and csr_irq 0
==========  ========  ======================  ============================================

A core reset reaches the noc half through a synchronizer, which can take it
one noc_clk edge later than the table gives. Between the fall and these
edges the outputs can still change, so an AW or AR can rise on mem\_ after
noc_rst_n has fallen and be withdrawn at noc_clk edge 3.

Minimum lengths and the first access
------------------------------------

Each reset must be held low for at least the time below. A shorter pulse is
not supported.

============  ========================  ==========
Reset         Minimum                   At nominal
============  ========================  ==========
core_rst_n    16 core_clk cycles        15.1 ns
cfg_rst_n     16 cfg_clk cycles         30.1 ns
noc_rst_n     16 noc_clk cycles         20.0 ns
============  ========================  ==========

After a reset is released, the ports behind it accept their first transfer
as follows. The csr\_ port takes an access in the first cycle in which its
ready outputs are 1. After a cfg reset alone that is a few cfg cycles after the
release. After a core reset it follows STATUS bit 0, which
rises once the reset handshake has completed and the two tables have been
cleared (128 core cycles). The cw\_ port opens its first request only after
that, and then only for a due channel with run = 1. The mem\_ port issues its
first access after the handshake has completed, for a frame that opened
after it or for the next segment of a frame in flight. A transfer offered in
the first cycle after a reset ends is held by its source until the ready
rises, as AXI requires.
