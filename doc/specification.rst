=====================================
Luino-FBA frame body assembler
=====================================

.. sectnum::
   :suffix: .

Design
======

Luino-FBA turns the LDPC codeword bits of 128 DTMB channels into signal
frames. Each frame is a PN420, PN595 or PN945 header followed by a body of
3,780 symbols, 36 of them TPS and 3,744 data. The block cuts the bits into
constellation labels, interleaves them in time through DRAM and in frequency
through on-chip memory, adds TPS and headers and maps every symbol to I and
Q. The frame structure, the convolutional time interleaver with M = 240 or
720, the frequency interleaver, the TPS and the PN headers follow GB 20600-2006,
*Framing structure, channel coding and modulation for digital television
terrestrial broadcasting system*. Where this document gives a bit-level
detail that is not taken from a public source, the detail is the block's own
rule, and the reference model, the RTL and the testbench all follow it.

The block is one flat ASAP7 macro, ``luino_fba``, clocked at 1.0625 GHz
(941 ps). It sustains one output symbol per core_clk cycle, which carries
128 channels at 7.56 Msym/s with 9% headroom. The modulator chip carries two
copies for 256 channels.

The main figures are listed below.

=========================================  =====================================
Figure                                     Value
=========================================  =====================================
Channels                                   128 (7-bit TID on every stream)
Modulations                                4QAM-NR, 4QAM, 16QAM, 32QAM, 64QAM
Headers                                    PN420, PN595, PN945
Time interleaver                           52 branches, M = 240 or 720, in DRAM
Output rate                                at least 993 symbols per 1,000 cycles
Fabric read latency hidden at full rate    about 4.2 us (56 table entries)
core_clk / cfg_clk / noc_clk               1.0625 GHz / 531.25 MHz / 800 MHz
Standard cells                             about 52,000 (first synthesis)
SRAM macros                                10
Core outline (planned)                     155 x 218 um, 52% utilization
=========================================  =====================================

RTL freeze
----------

The RTL is frozen as of commit d813dcc, the RTL of every flow run from
Place 02 on. At freeze the bench's twelve runs reach 99.1% of the lines and
98.8% of the branches (``signoff run --only coverage`` on commit 085be34,
whose RTL is the same), and CI holds both at 90% or more from then on. A
later RTL change needs a reason from a report, a review or a failing test,
and its commit names that reason. Release 1.4 changes the RTL at commit
10ff345 for the reasons given in section *Release 1.4*, and release 1.5 at
commit e5df94d for the reason given in section *Release 1.5*.

Release 1.0 is the routed block of the fourth full run, Full 04 (flow of
commit c975e47 on this RTL). Its ``make signoff`` gave SIGNOFF PASS in both
modes with every project check passing, and ``signoff run --release`` on the
same database, from a checkout of commit 8dbb3cd, gave SIGNOFF PASS with 29
checks passed. The project's run record of Full 04 gives its figures.
Commit 723ec57 rebuilds release 1.0.

Release 1.1 recovers area and margin on the same frozen RTL, outline, pins
and limits. Every target of release 1.0 still holds, together with the
targets below, which are the project's own.

==============================================  ===================  ======================
Figure (routed block)                           Release 1.0          Release 1.1 target
==============================================  ===================  ======================
Hold buffers, both modes' repair and the ECO    7,144                at most 3,600
Standard-cell area                              9,227.1 um2          below 9,000 um2
Power at the workload                           85.2 mW              reported, logic and
                                                                     clock apart from the
                                                                     SRAM estimate
core_clk skew, SS and FF                        78.2 and 69.1 ps     at most 72 ps each
Clock step's skew estimate against routed       10.7 ps under        within 5 ps
Slew at every clock-tree pin, each mode         315.4 ps (a mux      at most 100 ps
and corner                                      select, see below)
Setup and hold WNS, both modes, SS, TT, FF      no violation         no violation, func
                                                                     hold at FF at least
                                                                     +10 ps
Scan chains                                     16, balanced         16, balanced, scan
                                                                     flush passing
==============================================  ===================  ======================

The 315.4 ps of release 1.0 was read at the scan_mode select of the noc_clk
root mux, a pin held constant in each mode; its scan_clk input had 141.3 ps
and its worst clock-tree pins were leaf buffer inputs at up to 161.8 ps.
Release 1.1 is the routed block of the fifth full run, Full 05 (flow of
commit c2dfee8 on this RTL), one ``make signoff`` from a fresh clone with
an empty build folder, which gave SIGNOFF PASS in both modes with every
project check passing. It meets each target of the table but one: hold at
FF in func mode is +9.0 ps, 1.0 ps short of +10, on one SRAM write-data
input. The project's run record of Full 05 gives its figures, and commit
c2dfee8 rebuilds it.

Release 1.2 adds spare cells for metal-only ECOs (section *Floorplan and
clocking*, *Spare cells*) and repairs hold on the routed parasitics, on the
same frozen RTL, outline, pins and limits. Every target of release 1.1
still holds, together with the targets below, which are the project's own.
The hold-buffer and area targets count the block without its spares.

==============================================  ===================  ======================
Figure (routed block)                           Release 1.1          Release 1.2 target
==============================================  ===================  ======================
Spare cells                                     none                 the cluster mix of
                                                                     *Spare cells*, 1% to 3%
                                                                     of the standard-cell
                                                                     area, every flop within
                                                                     25 um of a spare of
                                                                     each kind, all present
                                                                     and untouched
Hold WNS at FF, func and shift                  +9.0 and +9.0 ps     at least +10 ps each
Setup and hold WNS, both modes, SS, TT, FF      no violation         no violation
Hold buffers, spares not counted                2,335                at most 3,600
Standard-cell area, spares not counted          8,768.8 um2          below 9,000 um2
core_clk skew, SS and FF, functional sinks      59.4 and 41.7 ps     at most 72 ps each
Slew at every pin of the four clock trees,      76.9 ps              at most 100 ps
each mode and corner
Scan chains                                     16, balanced         16, balanced, scan
                                                                     flush passing
==============================================  ===================  ======================

Release 1.2's hold repair addresses the cause of release 1.1's miss: the
flow repairs hold before routing on parasitics estimated from the global
route, which put more capacitance on signal wires than extraction finds, so
routed data paths came out faster. The ECO stage now times both modes on
the routed parasitics and repairs every endpoint below 15 ps at the fast
corner (``ECO_HOLD_TARGET``), 5 ps over the target for the router's
run-to-run spread.

Release 1.2 is the routed block of the seventh full run, Full 07 (flow of
commit f9c402a on this RTL), one ``make signoff`` from a fresh clone with an
empty build folder, which gave SIGNOFF PASS in both modes. It meets every
target of the table: 1,323 spare cells in 63 clusters (1.96% of the
standard-cell area, worst distance 19.6 um), hold at FF +14.9 ps in both
modes, 2,382 hold buffers, 8,770.6 um2 of standard cells without the spares
(8,942.4 um2 with them), core_clk skew 55.9 and 44.5 ps, and clock-tree
slew at most 74.2 ps. The project's run record of Full 07 gives its
figures, and commit 25c6ff8 rebuilds it with the project checks as run on
it.

Release 1.4
-----------

Release 1.4 is a new layout of changed RTL (commit 10ff345), run from
synthesis with the outline, pins, floorplan and limits of release 1.2. The
RTL carries the idle bit STATUS[2] (section 10), which was first planned as
metal revision 1 of release 1.2 (release 1.3, whose build on Full 07 was
never signed off), and mends five faults of release 1.2.

* The PN headers use the generators of GB 20600-2006 (section 5.7).
* A stored start state that is 0 at the header's width is replaced by all
  ones, so that no header is constant (section 5.7).
* The core uses MEM_BASE only as it stood when the block was last idle, so
  a cfg reset in traffic moves no access of a frame in flight (section
  10.3).
* STATUS[1] is 0 while noc_rst_n is low, not only during the reset
  handshake (section 10.2).
* The setup and hold checks of the typical-only SRAM views grow by 10% in
  both modes (section 8.4).

ID reads 32'h4C46_0200. The targets below are the project's own and hold
beside every limit and every target of release 1.2.

==============================  =========================  ==============================
Figure                          Release 1.2 (Full 07)      Release 1.4 target
==============================  =========================  ==============================
Function                        ID 32'h4C46_0100,          the five mends and STATUS[2]
                                STATUS[1:0]                as specified, ID 32'h4C46_0200,
                                                           the bench passing with a test
                                                           of each, each broken copy
                                                           caught
SRAM setup and hold checks      library value              library value x 1.10 in both
                                                           modes (``make
                                                           check-sram-margin``)
Setup and hold WNS, both        no violation, hold at FF   no violation, hold at FF at
modes, SS, TT, FF               +14.9 ps                   least +10 ps in each mode,
                                                           with the SRAM margin
Every other figure of release   Full 07                    the targets of release 1.2
1.2
==============================  =========================  ==============================

Release 1.4 is the routed block of the eighth full run, Full 08 (stages of
commit 10ff345, ECO stage of commit 6f490e5), one ``make signoff`` from a
fresh clone with an empty build folder, which gave SIGNOFF PASS in both
modes with every project check passing. It meets every target of the
table: hold at FF +16.1 ps in func and +15.5 ps in shift with the SRAM
margin, setup at SS +49.4 ps, 2,309 hold buffers, 8,809.8 um2 of standard
cells without the spares, core_clk skew 61.5 and 41.3 ps, and clock-tree
slew at most 86.2 ps. The project's run record of Full 08 gives its
figures.

The broken copies are the RTL without each of the four functional mends,
the idle bit without frame_busy, the idle bit without memwr_busy, and ID
left at release 1.2's value. The scripts of metal revision 1 (``eco/``,
outside the build) run at commit 6da088e.

Release 1.5
-----------

Release 1.5 is a new layout of changed RTL (commit e5df94d), run from
synthesis with the outline, pins, floorplan, flow and limits of release
1.4. The RTL mends one fault of release 1.4: the core's copy of the window
base also holds while u_sched opens a frame, so a frame that opens in the
cycles after a cfg reset, on the run value from before it, keeps the
window under the base from before the reset (section 10.3). ID stays
32'h4C46_0200. The targets are those of release 1.4, with one more.

==============================  =========================  ==============================
Figure                          Release 1.4 (Full 08)      Release 1.5 target
==============================  =========================  ==============================
Window base at a frame's open   the frame of a tick in     no DRAM access outside the
                                the cycles of a cfg        windows set before the reset,
                                reset goes to the          for a tick in any cycle around
                                windows from address 0     it; tested, the broken copy
                                                           caught
Every other figure of release   Full 08                    the targets of release 1.4
1.4
==============================  =========================  ==============================

Release 1.5 is the routed block of the ninth full run, Full 09 (commit
e5df94d), one ``make signoff`` from a fresh clone with an empty build
folder, which gave SIGNOFF PASS in both modes with every project check
passing. It meets every target: hold at FF +15.4 ps in func and +14.4 ps
in shift with the SRAM margin, setup at SS +69.7 ps, 2,425 hold buffers,
8,791.9 um2 of standard cells without the spares, core_clk skew 59.8 and
44.4 ps, and clock-tree slew at most 82.1 ps. The reset_cfg run puts ticks
in the cycles around a cfg reset's fall and checks every access against
the window under the base before it; the broken copy without the hold
fails it, and so does release 1.4's RTL. The project's run record of Full
09 gives its figures.

Units and pipeline
==================

Units
-----

The block holds eight units. The cell counts are those of the first
synthesis at 64 burst-table entries.

=================  =====================================================  ==============  ======
Instance           Function                                               Clock region    Cells
=================  =====================================================  ==============  ======
u_ingress          cw\_ port and request, label cutter, 4QAM-NR encoder,   gclk_ingress    3,986
                   codeword phase
u_sched            mode and state tables, SFN ticks, frame order, busy    ungated core    10,136
                   flags
u_tint/u_write     write transposer, branch-0 copy, AW and W issue,       gclk_memwr      4,209
                   write tracking
u_tint/u_read      AR issue, burst table, R placement, read transposer    gclk_memrd      19,022
u_tint/u_noc       five synchronized FIFOs, reset unit, mem\_ registers    noc_clk, core   10,401
u_frame            TPS, frequency interleaver, headers, mapper, sym\_      gclk_frame      3,824
                   port
u_csr              AXI4-Lite target and register file                     cfg_clk         1,917
u_clocks           root muxes, regional gates, reset synchronizers        trunk, leaf     37
=================  =====================================================  ==============  ======

Frame stages
------------

A frame passes through five stages, and every stage holds at most one frame
per memory bank.

1. u_sched opens a due channel. u_ingress requests the frame's codeword beats
   and fills one write-transposer bank with the 3,744 labels in natural
   order, one byte per label.
2. u_write drains the bank branch by branch. Branch 0 (no delay) is copied
   into the frame's read-transposer bank, and branches 1 to 51 are written to
   their DRAM rings.
3. u_read fetches branches 1 to 51 of the same frame from older ring slots
   into the read-transposer bank. These reads do not wait for stage 2 of the
   same frame and start as soon as a bank is free.
4. u_frame writes the 36 TPS labels and then drains the read-transposer bank
   two labels a cycle into a frequency-interleaver bank.
5. u_frame sends the header and then the body in interleaved order through
   the mapper to sym\_.

A 44-bit descriptor (channel, frame number, applied modulation, M, header,
PN start state, TPS information) follows the frame through small queues
between the stages. At most four frames are between open and the last
output symbol.

Frame timing
------------

An output frame slot is the header plus 3,780 body symbols at one symbol per
cycle. The slot lengths follow.

======  =============  ===========  ==========
Header  Header cycles  Slot cycles  Slot time
======  =============  ===========  ==========
PN420   420            4,200        3.95 us
PN595   595            4,375        4.12 us
PN945   945            4,725        4.45 us
======  =============  ===========  ==========

The stages take the times below. Stage 1 is bounded by the codeword port,
which accepts at most one beat in three cycles, so a 64QAM frame of 351
beats needs about 1,060 cycles from request to a full bank. Stage 2 reads the
write-transposer bank in about 3,750 cycles. Stage 4 takes 1,890 cycles plus
4 of pipeline. The next frame's header follows the last body symbol without
a gap whenever its frequency-interleaver bank is full. A frequency-interleaver
read reaches the sym\_ port within four cycles.

Memories
========

Every SRAM is a kit macro behind a wrapper module. None of the macros has a
write mask, so rows are written whole, and read data is valid in the cycle
after a read and held until the next access. The ten macros are listed
below.

===================================  ===============  ===========================================
Instance                             Kit macro        Use
===================================  ===============  ===========================================
u_sched/u_mode_ram                   fakeram7_128x64  mode word per channel
u_sched/u_state_ram                  fakeram7_128x64  frame counter, phase, residue, PN state,
                                                      current modulation per channel
u_tint/u_write/u_bank0, u_bank1      fakeram_256x128  write transposer, one frame a bank, row r
                                                      holds labels 16r to 16r + 15
u_tint/u_read/u_bank0_lo, _hi,       fakeram_256x64   read transposer, two banks of two macros,
u_bank1_lo, _hi                                       8-byte words
u_frame/u_fi_bank0, u_fi_bank1       fakeram_256x128  frequency interleaver, 3,780 bytes a bank
===================================  ===============  ===========================================

Word w of a read-transposer bank lies in the lo macro for even w and the hi
macro for odd w, at row w / 2. Branch b's 72 bytes are words 9b to 9b + 8,
and byte j of word w holds label 8w + j of that branch. A 16-byte R beat is
written as two words in one cycle, and two consecutive labels in natural
order always lie in different macros, so stage 4 reads two labels a cycle.

The state word of a channel holds the frame counter in bits [15:0], the
codeword phase in bit 16, the residue in bits [48:17], the inverted PN start
state in bits [58:49] and the current modulation in bits [61:59]. The
inversion makes a cleared table mean an all-ones start state.

Time-interleaver memory plan
============================

Rings
-----

Each branch of the convolutional interleaver receives exactly 72 labels per
frame (3,744 = 52 x 72), and branch b delays its own stream by b x M
positions. Frame f therefore reads stream positions 72f - bM to
72f - bM + 71 of branch b. Branch 0 is not stored.

Each channel owns a 2 MiB window at MEM_BASE + channel x 2 MiB modulo 4 GiB
(MEM_BASE bits [20:0] are ignored), so any MEM_BASE is allowed. Branch b
owns a ring of S_b slots of 72 bytes, where S_b is the smallest power of two
not below ceil(bM / 72) + 2. The rings of one M are packed in branch order
from offset 0, so ring b starts at the sum of 72 x S_b' over b' < b. No
per-branch pointer is stored, because every address follows from the
channel's frame counter. The ring sizes are summarized below.

=====  =======  ========  ======================================  ============
M      S_1      S_51      Slot counts (branches)                  Ring bytes
=====  =======  ========  ======================================  ============
240    8        256       8 (1), 16 (3), 32 (5), 64 (9),          490,176
                          128 (19), 256 (14)
720    16       512       16 (1), 32 (2), 64 (3), 128 (6),        1,272,960
                          256 (13), 512 (26)
=====  =======  ========  ======================================  ============

Both layouts fit the 2 MiB window. They overlap, because ring 1 at M = 720
(bytes 0 to 1,151) covers ring 2 at M = 240, which starts at byte 576.

Segments and bursts
-------------------

Frame f writes branch b as 72 bytes at ring offset 72 x (f mod S_b) and reads
it as 72 bytes at ring offset (72 x (f mod S_b) - bM) mod R_b, where R_b is
72 x S_b. These 72 bytes form a segment at 8-byte alignment. A segment is
issued as bursts of 16-byte beats (AxSIZE = 16 bytes, INCR). The first beat
is at the segment address with bits [3:0] cleared, and a beat's byte lanes
outside the segment carry WSTRB = 0 on writes and are ignored on reads. A
segment is split into two bursts where it wraps the ring or crosses a 4 KiB
boundary, and each burst has at most 5 beats. At M = 720 no read segment
wraps, because 720b is a multiple of 72.

A read segment touches ring slot floor(q / 72) and, when q is not a multiple
of 72, also slot (floor(q / 72) + 1) mod S_b. A write touches slot f mod S_b.

A frame needs 51 read segments. Counting ring wraps and 4 KiB crossings at
MEM_BASE alignment, a frame issues 52.3 read bursts on average and 55 at
most at M = 240, and 51.8 on average and 54 at most at M = 720. The write
side splits in the same way.

IDs
---

Every read burst holds one entry of the burst table, and ARID is the entry's
index. Read data may return out of order between IDs, and every beat goes
straight to its place in the read-transposer bank. An entry holds the target
word for the next beat's low half, a first-half skip flag, the beats left, a
last-half valid flag, the channel, branch, slot keys and M. The entry is
released by the beat with RLAST. All writes use AWID 0, so B responses
return in order, and the write tracking holds each AW until its B.

The table size is the parameter ``BURST_ENTRIES`` (default 56, legal 56 to
104). Below 56 entries a frame needs a second round trip, which costs the
throughput. The delivered block uses 56, the setting nearest the cell
estimate.

Ordering rules
--------------

AXI4 does not order reads against writes, so the block orders its own
accesses to a channel's window by three rules.

1. No write of a slot is issued while a read touching that slot (same
   channel, branch and M) is outstanding.
2. No read touching a slot is issued while a write of that slot (same
   channel, branch and M) awaits its B response.
3. No access of a channel under one M is issued while any access of that
   channel under the other M is outstanding (a read not fully returned, or a
   write not acknowledged).

The first frame of a channel under a new M also waits at its start. It
issues no read until every read of that channel has returned and every write
of the channel's earlier frames has been issued and acknowledged. Rule 3
alone is not enough, because an earlier frame's write that has not been
issued yet is not outstanding. The pipeline model found such a case (section
7.3): after a change from M = 240 at frame f (f mod 16 = 12) to M = 720,
frame f + 2 reads branch 1 at bytes 288 to 359, which frame f writes as
branch 1, slot 4, and the read could be issued before that write.

With these rules a read of frame f returns every byte written by the
channel's frames opened before f and no byte written by a later frame. The
reference model computes its expected output on exactly that rule.

In steady state the rules never stall. The ring sizing keeps a frame's read
slots at least two frames from its write slot, and a read of frame f
(branch 1, M = 240) touches data of frames f - 4 and f - 3, whose writes are
issued before u_read can allocate frame f's bank (allocation waits for frame
f - 2 to drain, which waits for u_write to start frame f - 2). The rules act
after a reset, after a change of M, and when the fabric delays one access
for a whole frame.

Read latency hidden at full rate
--------------------------------

Two bounds limit the fabric read latency L that the block hides while it
sends one symbol per cycle.

The burst table bounds the read rate. A burst holds its entry for L plus
its transfer and the two crossings (about 20 ns), so E entries carry E bursts
per L + 20 ns. At the shortest frame slot T = 3.95 us (PN420) and B bursts
per frame, the rate holds when L is at most E x T / B - 20 ns. The bound is
tabulated below.

===============  =====================  ====================
BURST_ENTRIES    L at B = 52.3 (mean)   L at B = 56 (worst)
===============  =====================  ====================
56               4.2 us                 3.9 us
64               4.8 us                 4.5 us
104              7.8 us                 7.3 us
===============  =====================  ====================

The read-transposer banks bound the time that one frame may take. A bank is
free about 1,894 cycles after its drain starts, and the frame in it must be
full two slots after the frame before it began draining, so a bank fills in
about 2 x 4,200 - 1,894 = 6,500 cycles (6.1 us). From that the R transfer of
at most 260 beats at 800 MHz (0.33 us), the AR issue at one burst per two
noc_clk cycles (0.14 us) and the crossings are taken, which leaves about
5.6 us.

The table bound is the tighter one. With 56 entries the block hides about
4.2 us of read latency at full rate, averaged over frames of all channels,
and with 64 entries about 4.8 us. Four microseconds are therefore hidden at
both settings. The testbench's workload run checks the rate at 4 us.

DTMB functions
==============

Bit stream and labels
---------------------

A channel's input bits are its accepted codeword beats in order, with bit 0
of cw_tdata first. A label of k bits takes the next k bits, and the first
bit taken becomes label bit k - 1. k is 2 for 4QAM, 4 for 16QAM, 5 for 32QAM
and 6 for 64QAM. A frame carries 3,744 data labels, which take the bits and
beats below.

=========  ===============  =============================
Mode       Bits per frame   Beats requested
=========  ===============  =============================
4QAM-NR    3,744            59 at phase 0, 58 at phase 1
4QAM       7,488            117
16QAM      14,976           234
32QAM      18,720           293 at phase 0, 292 at phase 1
64QAM      22,464           351
=========  ===============  =============================

32QAM and 4QAM-NR frames end in the middle of a beat at phase 0. The frame
then uses the low 32 bits of its last beat, the high 32 bits (cw_tdata[63:32])
are kept as the channel's residue, and the phase becomes 1. A frame at phase
1 starts with the 32 residue bits (residue bit 0 first), takes whole beats,
ends at a beat boundary and sets the phase back to 0. Every mode keeps the
phase and residue, so a later change of modulation finds them intact.

4QAM-NR
-------

GB 20600-2006 uses a Nordstrom-Robinson (16, 8) code ahead of 4QAM in its
4QAM-NR mode. The code table of the standard could not be confirmed from a
public source, so the block uses its own construction of the code, eight
cosets of RM(1, 4) whose quadratic forms come from a Kerdock set. It is a
(16, 256, 6) code, and its minimum distance of 6 was checked by
enumeration.

The information bits are taken 8 at a time. u[7] is the first bit and u[0]
the eighth, b = u[7:5] and a = u[4:0]. The masks are Q[0..7] = {0, 12, 22,
27, 39, 41, 53, 58}. Mask bit k selects the product x_i x_j of the pair k in
the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3) of the bits of x, and
Qform(Q, x) is the XOR of the selected products. Code bit x (0 to 15) is

  c[x] = Qform(Q[b], x) ^ a[4] ^ (a[0] & x[0]) ^ (a[1] & x[1]) ^ (a[2] & x[2]) ^ (a[3] & x[3]).

The 16 code bits form eight 4QAM labels, and label j is {c[2j], c[2j + 1]}
with c[2j] as label bit 1. The 468 information bytes of a frame give its
3,744 labels.

Label byte
----------

Every transposer and interleaver bank holds one byte per label. Bits [5:0]
hold the label, right-aligned with zeros above it, and bits [7:6] hold the
constellation code cc (0 for 4QAM, 4QAM-NR and TPS, 1 for 16QAM, 2 for
32QAM, 3 for 64QAM). The mapper takes the constellation of every body symbol
from its byte, so labels delayed across a change of modulation keep their own
constellation. It uses the low k bits of the byte and ignores the bits above
them.

Constellations
--------------

The square constellations (4QAM, 16QAM, 64QAM) have n = 1, 2 or 3 bits per
axis. The label's high n bits give I and the low n bits give Q. The axis
bits g are Gray code, v is their binary value and the level is 2v - (2^n - 1),
so all-zero bits give the most negative level. The 32QAM points are the 36
points of the 6 x 6 grid with levels -5, -3, -1, 1, 3, 5 on each axis, less
the four corners. Taken row by row with y from +5 down to -5, and x from -5
up to +5 within a row, they are labels 0 to 31.

The output is the level times a scale, as 16-bit two's complement I and Q.
The scales give each constellation about the same mean power.

===========  ======================  ======  ==================
Code         Levels per axis         Scale   Largest I or Q
===========  ======================  ======  ==================
4QAM         -1, 1                   8,192   8,192
16QAM        -3 .. 3                 3,664   10,992
32QAM        -5 .. 5 (no corners)    2,591   12,955
64QAM        -7 .. 7                 1,788   12,516
===========  ======================  ======  ==================

The mapping of labels to points is the block's own rule. The standard's
label tables could not be confirmed from a public source.

TPS
---

The 36 TPS symbols are body positions 0 to 35, mapped as 4QAM. fpar is bit 0
of the frame number. Symbols 0 to 3 carry the label {fpar, fpar}. Symbol
4 + j (j = 0 to 31) carries {w, w} with w = parity(tps_info & j) ^ fpar, a
first-order Reed-Muller spreading of the 5-bit tps_info from the mode word.
This encoding is the block's own rule. The TPS bit allocation and spreading
of GB 20600-2006 could not be confirmed from a public source, so software
chooses tps_info.

Body and frequency interleaver
------------------------------

Before frequency interleaving, body[0 .. 35] are the TPS bytes and body[36 + i]
is time-interleaved data label i (i = 0 to 3,743). The time interleaver's
output label i of frame f is the branch-b symbol at stream position
72f + k - bM, with b = i mod 52 and k = i div 52.

Output body position n (0 to 3,779) reads body index P(n) = (n x 1303) mod
3780. P is computed incrementally: P(0) = 0, and P(n + 1) = P(n) + 1303,
less 3780 when the sum reaches 3780. Since 1303 and 3780 are coprime, P is a
permutation. This interleaver is the block's own rule in place of the
standard's, which could not be confirmed from a public source.

Headers
-------

The header is a PN sequence of 420, 595 or 945 symbols, generated by a
Fibonacci LFSR. The state is s[n-1:0], the output bit is s[0], and the next
state is {new, s[n-1:1]}. The generators are listed below.

======  ======  ==============================  ====================  ============
Header  Length  Generator                       New bit               Start state
======  ======  ==============================  ====================  ============
PN420   420     G255 = 1 + x + x^5 + x^6 + x^8  s[0]^s[2]^s[3]^s[7]   stored
PN595   595     G1023 = 1 + x^3 + x^10          s[0]^s[7]             10'h3FF
PN945   945     G511 = 1 + x^2 + x^7 + x^8      s[0]^s[1]^s[2]^s[7]   stored
                + x^9
======  ======  ==============================  ====================  ============

Header symbol j is the output bit after j shifts from the frame's start
state, so the chips a[n] of every header obey a[n] = a[n-1] ^ a[n-5] ^
a[n-6] ^ a[n-8] (PN420), a[n-3] ^ a[n-10] (PN595) and a[n-2] ^ a[n-7] ^
a[n-8] ^ a[n-9] (PN945). Bit 0 gives I = Q = +8,192, bit 1 gives I = Q =
-8,192, the body's mean power. GB 20600-2006 sends PN420 and PN945 headers
at twice the body's mean power, and the header-to-body power ratio is set
after the block. Every PN420
and PN945 header starts from the channel's stored start state taken at the
header's width (its low 8 or 9 bits), with a value of 0 at that width
replaced by all ones (8'hFF or 9'h1FF), whether hdr changed or not. After a
frame with pn_rotate = 1 the stored state's low 8 or 9 bits become that
start state advanced by one shift of the generator, and the stored bits
above them keep their value. With pn_rotate = 0 the stored state does not
change. PN595 always starts at all ones and never changes the stored
state. The sequence lengths and generators follow GB 20600-2006. The
start states and the rotation are the block's own rule.

Frame numbers and mode changes
------------------------------

Each channel has a 16-bit frame counter in the state table, cleared by core
reset. The frame number of a frame is the counter value at its open, so the
first frame after a core reset is frame 0, and the counter then holds f + 1.
Every S_b divides 65,536, so the counter's wrap does not disturb the rings.

At each frame open the scheduler reads the mode word and the state word. A
new modulation takes effect only at a frame that opens at phase 0, and a
frame at phase 1 keeps the channel's current modulation. M, the header,
pn_rotate, tps_info and enable take effect at the next frame open.

Scheduling
----------

Every cycle with sfn_tick[g] = 1 gives one due frame to every channel with
enable = 1 and sfn_group = g. The due counter of a channel has 2 bits and
saturates at 3, and ticks of several groups in one cycle are all counted.
Frames open in round-robin order of channel number, starting after the last
opened channel (channel 0 first after a core reset), and only while CTRL.run
is 1. A channel is skipped while its previous frame has not written its
state back. A channel whose enable reads 0 at the open loses its due frames.

Clocks, modes and resets
========================

Clocks
------

The block has four clocks, and each enters on the north edge.

==========  =========  ===============================  ============================================
Clock       Period     Source                           Relation
==========  =========  ===============================  ============================================
core_clk    941 ps     chip PLL                         main clock
cfg_clk     1,882 ps   PLL divided by 2 upstream        edge aligned, timed against core_clk
noc_clk     1,250 ps   memory fabric                    asynchronous, crosses only in u_noc FIFOs
scan_clk    10 ns      tester                           shift mode only
==========  =========  ===============================  ============================================

Signals between cfg_clk and core_clk cross without synchronizers. A cfg
signal is sampled by core_clk on one of two core edges, and a core signal is
held for two core cycles to be seen by cfg_clk. The busy flags that STATUS[2]
reads are not held, and csr_rdata takes them as
they stand after the core edge before its own (section 10.3). Every
crossing to or from noc_clk passes a two-flop synchronizer, as a Gray
pointer or a level.

Modes
-----

There are two modes. In ``func`` the functional clocks run. In ``shift``
scan_mode selects scan_clk at the root mux of each functional tree and
scan_en forces every clock gate on through its test-enable pin. The 16 scan
chains never mix clock domains.

The chains are stitched by location after global placement, and again by
clock leaf once the clock tree is built. Each domain gets chains in
proportion to its flops, a synchronizer's second stage always following its
first. In the second stitching each chain takes whole leaf nets of its
domain: the leaves are shared out west to east in stripes of equal flop
count, a chain runs south through the west half of its stripe and back north
through the east half, and the flops of one leaf follow each other, nearest
first. A shift hop inside one leaf sees almost no clock skew, while in
Full 04 (release 1.0) every hop that needed a hold buffer ran between two
leaves; the chains now change leaf about 1,060 times instead of 7,900. The
table gives the chains of the routed block of Full 05 (flow of commit
c2dfee8, release 1.1), from the stitching report of its clock step and the
scan flush of its routed netlist.

==========  ======  =======  ===============  ==================
Domain      Chains  Flops    Flops a chain    Spread from mean
==========  ======  =======  ===============  ==================
core_clk    13      10,544   799 to 820       -1.5% to +1.1%
noc_clk     2       1,634    808 and 826      -1.1% to +1.1%
cfg_clk     1       258      258              none
==========  ======  =======  ===============  ==================

The longest chain, 826 flops, sets the shift time: 8.3 us a load at the
10 ns scan_clk period. Chains mixing domains through a lockup latch would
bring it to about 780 flops, 6% less, which does not repay a latch on the
shift path between unrelated trees.

Resets
------

Each domain has its own active-low reset, and any of them may be asserted
alone, in any order and overlapping in any way. Each is synchronized by a
two-flop synchronizer for both assertion and release, and the synchronized
reset reaches every register as an ordinary timed path, because an
asynchronous assertion into synchronous-reset logic could clear some bits of
a register and not others. The ports therefore take their reset state a few
edges after a pin falls (*Luino-FBA ports and registers*, section 8.2). While
a domain is in reset, or held by the reset unit, no port of that domain or
behind it accepts a transfer. At power-up all three resets are asserted
together for at least their minimum lengths.

The minimum lengths are listed below. A shorter pulse is not supported.

===========  ====================  =========  =========================================
Reset        Minimum low time      Time       Derived from
===========  ====================  =========  =========================================
core_rst_n   16 core_clk cycles    15.1 ns    synchronizer 3, distribution 1, gate
                                              enable flop 1, ICG 1, two gated edges,
                                              the noc half's fixed reactions (7.5 ns)
cfg_rst_n    16 cfg_clk cycles     30.1 ns    synchronizer 3, distribution 1, two
                                              edges in reset, a mode command cut off
                                              by the reset finishing in the core
noc_rst_n    16 noc_clk cycles     20.0 ns    synchronizer 3, distribution 1, two
                                              edges in reset, the core half's fixed
                                              reactions (8.5 ns), shared with the fabric
===========  ====================  =========  =========================================

A core reset alone clears u_sched, u_ingress, u_write, u_read, u_frame and
the core half of u_noc. While it is asserted every regional clock gate is
forced on, so that gated registers see the reset edges. The reset unit then
holds the core units in reset (core_hold) until the fabric handshake below
has completed, however long the pin was low. u_sched clears both of its
tables in 128 cycles after the release, and STATUS.core ready and the
register port follow. The codeword source is reset with the block, drops its
open request and restarts every channel at a codeword boundary, and every
channel restarts at frame 0, phase 0.

A cfg reset alone returns the registers of u_csr to their reset values and
stops the register port. A mode command that has already reached the core
completes there without a response. Nothing else is disturbed, and frames
keep flowing.

A noc reset alone is shared with the fabric, which forgets every transaction.
Nothing is completed or sunk. The counts and tables on both sides are
cleared, the core side raises tint_flush to u_read and u_write while this
happens, and FRAMES_LOST counts the event when DRAM accesses were open. The
frames in flight still leave, and those that had DRAM accesses open carry
undefined data labels. A later frame's delayed data label is undefined as
well when its byte was to be written by one of those frames, which affects
up to 170 frames of each channel at M = 240 and up to 510 at M = 720.

Reset unit
----------

u_noc and the mem\_ port are one reset unit. FIFO pointers are never reset by
a domain reset. They are reset only inside a request and acknowledge
handshake, so that no pointer is reset while the other side can still read
it.

The core half has the states HOLD, RUN, FLUSH, ACKNOWLEDGE and REARM, and a
core reset puts it in HOLD. The noc half has the states IDLE, REQUEST, RESET,
RELEASE, RUN and DRAIN, and a noc reset puts it in IDLE and clears its port
registers, its burst-length queue and both outstanding counts. One handshake
runs as follows.

1. The noc half, in IDLE and seeing the acknowledge low, raises its request.
2. The core half, in HOLD or after three cycles of FLUSH, enters ACKNOWLEDGE.
   It resets its FIFO halves, holds them at zero and raises the acknowledge.
3. The noc half sees the acknowledge, resets its FIFO halves for two noc
   cycles (RESET) and then drops its request (RELEASE) with its halves still
   held at zero. It signals noc_cleared from RESET on.
4. The core half sees the request low for three consecutive cycles. With
   noc_cleared it goes to RUN and drops the acknowledge, and the units may
   push. Without noc_cleared (a noc reset ended the handshake early) it goes
   to REARM, raises its own request and waits for a new noc request.
5. The noc half sees the acknowledge low and runs.

A core reset alone raises the core request in HOLD. The noc half then
drains. It loads no new AW or AR, keeps an AW or AR that is already valid on
mem\_ until accepted, completes the W bursts of every loaded AW with
WSTRB = 0 beats, and sinks B and R by count with mem_bready and mem_rready
high. It then runs the handshake. A noc reset alone makes the noc half
request at once. The core half sees the request while running, enters FLUSH
and runs the handshake, and nothing is completed or sunk because the fabric
has forgotten it.

W beats leave only for an AW that has been loaded into the mem_aw register,
so that a drain never leaves W beats at the fabric without their AW.

Protocol models
===============

The DRAM protocol, the reset unit and the burst-table pipeline were checked
with two Murphi models, run by ``make model`` outside CI. Each checks
ownership, data, order and deadlock at the smallest size at which requests
collide.

Message model
-------------

``model/murphi/axi_messages.m`` holds the AXI4 messages between the time
interleaver and a fabric that reorders reads between IDs and delays
anything, the five FIFOs with their pointers on both sides, both halves of
the reset unit and the three reset pins. A message that a state does not
expect is an error. The model checks that no R or B from before a reset
reaches the new tables, that an R beat only reaches a waiting entry at its
place and with RLAST at the burst end, that every W beat pairs with its own
AW and WSTRB = 0 beats only with an AW from before the reset, that no FIFO
entry is read unwritten or overwritten unread, that no pointer is reset
while the far side runs, and that both halves always return to running.

It runs with two burst-table entries, two beats a burst, two writes in
flight and FIFOs one entry deep, from a power-up state with every FIFO
pointer unknown.

Pipeline model
--------------

``model/murphi/burst_pipeline.m`` holds one channel's frames through the
bank allocation, the read and write issue with their conflict checks, the
burst table with its placement fields, the write tracking, R beats returned
in any order and B in order, the drain and a noc reset. Addresses are byte
ranges, so an overlap of the two layouts is visible. The model checks that
every bank word is written exactly once, that no read and write of one byte
are outstanding together, that a read of frame f sees every write of the
frames before f and none after, and that no frame waits for ever.

It runs with branches 1 and 2, words of 24 bytes (a segment is 3 words, M is
10 or 30 words, so the ring sizes, slot distances and the layout overlap are
those of the block), two table entries, two tracking entries, three frames
in flight and three frames per run from every start frame 0 to 31, with one
noc reset per run.

Results
-------

Both models pass, as listed below. The times are for 15 threads on the
project machine, and under load the pipeline model has taken up to 120 s.

==================  ============  ========  =========================================
Model               States        Time      Checks
==================  ============  ========  =========================================
axi_messages.m      745,854       15 s      invariants, message errors, liveness
burst_pipeline.m    26,514,882    72 s      invariants, visibility, deadlock (stuck)
==================  ============  ========  =========================================

Each design rule was also removed from a copy of a model, and each removal
gave a counterexample, listed below. Each is a directed testbench case; the
bench's reset, ordering and layout-change runs exercise these conditions, and
the README lists the directed cases that the bench does not run yet.

=================================================  ============================================
Rule removed                                       Counterexample
=================================================  ============================================
noc reset clears counts and ports (no drain)       WSTRB = 0 fill beats of a forgotten write
                                                   pair with the next live AW
core half needs noc_cleared to run                 R entry read from a FIFO whose noc pointers
                                                   were never reset
W only after its AW is loaded                      orphan W beat pairs with the first AW after
                                                   a core reset
request falls two cycles after the pointer reset   core pushes against a read pointer still
                                                   settling
reset held for its minimum length                  live AW filled with WSTRB = 0 after a short
                                                   core reset
drain sinks every response by count                B from before a core reset reaches the new
                                                   write tracking
new M waits for earlier writes (section 4.4)       frame f + 2 reads bytes before frame f
                                                   writes them
rule 3 (keys alone)                                write issued over an outstanding read of the
                                                   other layout
=================================================  ============================================

Decisions and assumptions
-------------------------

The message model passes only with three timing facts, which the RTL keeps.

* The noc request falls two noc cycles after the noc pointers were reset and
  is then filtered for three core cycles, and the acknowledge falls a round
  trip after the core pointers were reset. Neither fall reaches the far side
  ahead of the pointers.
* Two level changes of one half that are two or more cycles apart are never
  seen in the other order, because every state lasts at least two cycles.
* A reset held for its minimum length outlasts every fixed-length reaction
  of the far half, so that only a drain, which waits for the fabric, can
  still run at its release.

The models leave out more than one channel (the windows are disjoint),
branches above 2, 4 KiB splits, error responses, FIFOs deeper than one entry,
the late full and empty of synchronized Gray pointers, the back-off that
breaks ties between two refused checks, and real clock ratios. A core reset
in the pipeline model is the start state at frame 0, because the reset unit
leaves nothing outstanding. Within the three-frame horizon no race was found
between a registered conflict answer and the other unit's issue, even with
the candidates made invisible, since the accesses that can meet are always a
frame apart under the rule of section 4.4.

Budgets
=======

Area and outline
----------------

Standard cells and macros fill 52% of the core at the start of placement,
counted after scan replacement. The first placement gives the figures below
(planned until a routed run confirms them).

==========================  ==================================================
Item                        Value
==========================  ==================================================
Standard cells              8,288 um2 (52,085 cells, 12,648 scan flops)
Macros                      9,149 um2 (4 x 16.72 x 84, 4 x 16.72 x 42,
                            2 x 16.72 x 21.6)
Core area                   17,437 / 0.52 = 33,532 um2
Core                        154.7 x 216.0 um, height / width 1.40
Die                         159.0 x 220.3 um (2.16 um margin)
Cell count limit            64,000 (twice the estimate)
==========================  ==================================================

The macro columns need 194 um of the 216 um core height. At this aspect
ratio the cell area must not fall below about 5,400 um2.

Throughput
----------

The block must send at least 993 symbols per 1,000 cycles while frames are
waiting. 128 channels at 7.56 Msym/s need 0.911 symbols per cycle at
1.0625 GHz, so 0.993 leaves 9% headroom. The header and body follow each
other without a gap, stage 4 takes 1,894 cycles of a 4,200-cycle slot, and
stage 1 at most 1,060, so the memory read is the only stage that can hold
the rate, and section 4.5 bounds it. The rate is therefore an average over
a run of frames of all channels, as that bound is. A frame itself leaves
without a gap, so a single window of 1,000 cycles can fall short only where
it holds a gap between two frames.

Port paths
----------

The port budgets leave the paths below inside the block. Setup uncertainty
is 3% of each period, the hold uncertainty 8 ps, OCV 5%.

=========  ==========  =========  ==========================================
Port       Clock       Budget     Left inside the block
=========  ==========  =========  ==========================================
cw\_,      core_clk    400 in,    input about 395 ps to the first register
sym\_                  380 out    (941 - 400 - 28 setup uncertainty - 38
                                  setup - 30 port buffer - 17 derate - 30
                                  register off the mean), output about
                                  430 ps from the last register
sfn_tick   core_clk    400 in     as cw\_ input
mem\_      noc_clk     625 / 625  about 520 ps in, 540 ps out
csr\_      cfg_clk     1,035      about 750 ps in, 770 ps out
=========  ==========  =========  ==========================================

No logic stands between an input port and its first register or between the
last register and an output port. The noc_clk crossings are bounded to one
core_clk period of data delay, so that all bits of a Gray pointer arrive in
one capture cycle. The first placement shows 553 ps on the worst crossing.

SRAM paths
----------

The SRAM views are typical only, so both mode constraints give the macros'
arcs a 10% derate (twice the cells' 5%) and grow their setup and hold checks
by 10% (``set_timing_derate -cell_check 1.10``, early for hold and late for
setup). A macro's clock-to-output is 218 ps in the typical view, 240 ps with
the derate, which leaves about 650 ps to the capture register. Every macro
output is therefore registered before heavy logic. The macro hold is 50 ps
in the view and 55 ps with the margin, and it is bought with about three
delay cells an input, since the macro clocks stand at most about 15 ps
early. ``make check-sram-margin`` shows the margin in the checks of both
modes.

Clock insertion and skew
------------------------

The core_clk budget at the slow corner is split as follows.

=======================  =============  =====================  ======================
Item                     Budget         Clock step (estimate)  Routed (extracted)
=======================  =============  =====================  ======================
Insertion                350 ps         341.0 ps               323.7 ps
Trunk and gate           about 120 ps   gate outputs 141.9     gate outputs 131.8
                                        to 155.1 ps            to 141.9 ps
Skew over flops, SRAMs   80 ps          57.0 ps                59.4 ps
Gate output spread       25 ps          13.2 ps                10.1 ps
cfg_clk skew             80 ps          40.6 ps                33.8 ps
Clock-tree slew          100 ps         91.5 ps                76.9 ps
Gated flops              at least 85%   88.7%                  88.7%
SLVT cells               at most 35%    n/a                    21.8%
=======================  =============  =====================  ======================

The table gives the slow corner of Full 05 (release 1.1): the clock step's
own report on placement estimates of the wires (its tree slew read from the
step's database in a session of its own), and the clock report on the
routed block's extracted parasitics. The noc_clk tree is
brought to the core_clk mean as cfg_clk's is, because in shift mode scan_clk
reaches all three trees and their flops time against each other.

The regional enables come one cycle after the busy flags, from flops clocked
at leaf level beside the gate cluster. The enable path then has about
941 - 245 (early gate clock) - 90 (clock to output) - 64 (gate setup) - 28 -
22 (OCV) = 490 ps for wire. A flag rises two cycles ahead of the first access
that needs the clock, and each gate's flags cover every unit that uses its
registers or macros.

IR drop
-------

Static IR drop is at most 2% a rail, 14 mV at 0.7 V, and since the block is
flat the whole share is its own. The macros draw 6 mW per 256x128 and 3 mW
per other macro, 42 mW in all, about 60 mA at 0.7 V. The logic is planned at
about 25 mW. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps that
are the supply pins and a grid over each SRAM. The figure is measured by the
sign-off IR check, which read 5.7 mV (0.82%) on Full 02 at the workload
power of 85.2 mW, of which the SRAMs' 69.3 mW are estimates from their
views.

Floorplan and clocking
======================

The figures in this section come from the first placement and are planned
until a routed run gives them.

Macros
------

The macros stand in three columns along the east side, unrotated, with their
pins facing west. The columns are 16.72 um wide with 20 um channels between
them. The placement is listed below (lower-left corners in um).

==========================  =========  =========  ========
Instance                    x          y          Column
==========================  =========  =========  ========
u_tint/u_write/u_bank1      140.076    2.160      east
u_frame/u_fi_bank1          140.076    99.360     east
u_sched/u_state_ram         140.076    196.560    east
u_tint/u_write/u_bank0      103.356    2.160      middle
u_frame/u_fi_bank0          103.356    99.360     middle
u_sched/u_mode_ram          103.356    196.560    middle
u_tint/u_read/u_bank0_lo    66.636     174.960    west
u_tint/u_read/u_bank0_hi    66.636     129.600    west
u_tint/u_read/u_bank1_lo    66.636     84.240     west
u_tint/u_read/u_bank1_hi    66.636     38.880     west
==========================  =========  =========  ========

Logic follows the west-edge pin order. The write side of u_noc and u_write
lie in the south-west, u_ingress and the sym\_ stage in the middle, the read
side of u_noc and u_read in the north-west, u_csr and u_sched under the north
edge.

Pins
----

The west edge holds 541 pins on M4, south to north in the abutting channel
tile's pin order: mem\_ AW (54), W (147), B (11), cw\_ (91), sym\_ (44),
mem\_ AR (54), R (140), each bus with its least significant bit to the south.
The north edge holds the clocks, resets, SFN ticks, csr\_ and scan pins on M5,
with core_clk at the middle. No pin stands on the east or south edge.

Spare cells
-----------

Once the base layers are taped out, a change of function can only be made
in metal, from cells that are already placed. The block therefore carries
clusters of spare cells over its logic, all RVT (the flavour of least
leakage of the three that the block uses), with every input tied and every
output open. ``flow/spares.tcl`` places them after global placement, once
the scan chains are stitched, and the placement step's legalizer puts them
on the rows; the clock step makes them FIRM, and they and their tie nets are
dont_touch, so no repair step uses, resizes, moves or deletes them.

The mix is sized for the change that a metal-only ECO is expected to carry:
one control field of up to three register bits, each with a load-or-hold
mux as its next state, an enable or condition term, a compare or parity
bit, the field's read-back into the register read mux, and one new signal
carried to where it is used. One cluster holds that.

=======================  =====  ===============================================
Kind (cell)              Count  Why it is there
=======================  =====  ===============================================
SDFHx1                   3      the register bits, as the design's own scan
                                flop, so that a new bit has the same timing and
                                can join a chain
NAND2x1                  3      conditions, enables and the read-back gating;
                                with the inverters, any function
NOR2x1                   3      the same in the other polarity
INVx1                    4      polarity and mux selects
XOR2x1                   1      a compare, parity or toggle bit in one cell
AO22x1                   2      the 2:1 load-or-hold mux (with an inverter on
                                the select) and merges into a read-back mux
AOI21x1                  1      a one-stage and-or condition
OAI21x1                  1      a one-stage or-and condition
BUFx8                    1      a buffer strong enough to drive a new net
                                across the block, in 0.65 um of row
TIEHIx1, TIELOx1         1, 1   hold every spare input
=======================  =====  ===============================================

A cluster is 19 spares and two ties, 2.73 um2. Each input is tied to the
level that leaves the gate's off transistors in series, for the least
leakage: the NAND, OAI, inverter, XOR, AO22 and buffer inputs low, the NOR
and AOI inputs high. A spare flop's D, SI, SE and clock pins are low.

The count follows from reach, not from a gate budget: every flop of the
design lies within 25 um (Manhattan, centre to centre) of at least one spare
of each kind. The clusters stand on a square lattice turned by 45 degrees,
with points 36 um apart on each axis and a second set at the cells'
centres, so that every point of the core lies within 18 um of a lattice
point; the other 7 um cover a cluster's own width over two rows and
legalization. A lattice point inside a macro or its halo moves to the
nearest row outside it, a point with no flop within 18 um is dropped, and a
flop left beyond 18 um after that gets a cluster at its own place. The
pattern thus follows the logic: the west logic, the columns between the
SRAMs and the region of the regional gates each get clusters where their
flops are. At the placement of commit a80115b this gives 63 clusters (48 on
the lattice and 15 added), 1,197 spares with 126 ties, about 2% of the
standard-cell area, within the project's bounds of 1% to 3%.

A spare flop's clock pin is tied low, and the flop is on no scan chain. On
a leaf net it would be a sink that the tree builder balances and
reconnects, which a dont_touch flop stops (ODB-0370), and it would move the
tree's figures away from those of the functional sinks; with its clock tied
the four trees are exactly the functional ones and the spare flops never
toggle. An ECO that uses a spare flop takes its clock pin off the tie and
onto the nearest leaf net of the wanted clock (every cluster lies within
about 18 um of that domain's flops, and so of their leaf nets), and, where
the new bit is to be tested, puts it into the nearest chain by its SI and
SE pins; hold and the clock report are then run again.

``make check-spares`` reads the routed database against the legalized
placement and fails when a spare is missing, unplaced, resized, moved,
connected to anything but its cluster's tie, or not dont_touch, or when a
flop lies more than 25 um from a spare of some kind; it prints the count of
each kind, the spares' area and share, and the worst distance.

Clock tree
----------

The core_clk pin drives the root mux and a trunk of BUFx16f segments to a
gate cluster at the centroid of the core_clk sinks, which the dense west
port registers pull west. The cluster holds the four regional gates
(gclk_ingress, gclk_memwr, gclk_memrd, gclk_frame, ICGx5 of equal load) and
the ungated driver for u_sched and the reset unit. Each local gate is copied
for every group of at most 20 flops within 45 um, so that a copy (ICGx2 to
ICGx5 by load) drives its flops directly and takes the place of a leaf
buffer. The tree builder grows one tree below each regional gate, the
ungated driver and the cfg_clk and noc_clk roots, with the local gates as its
leaves; each gate then moves up one tree level where that brings its flops
nearer the branch mean, as long as the net above keeps at most 12 loads.
Each SRAM clock has a buffer of its own on its branch's register tree, with
delay cells where it came early. Each branch is then brought toward the
latest branch mean by buffers right behind its gate, but no further than
keeps its latest flop within 345 ps, and flops more than 60 ps before the
latest sink get a leaf buffer of their own.

The clock step keeps every clock-tree pin under 100 ps of slew. Each input
of a root mux that lies more than 50 um from its source, the port or the
scan_clk port buffer, is reached through a chain of BUFx8 repeaters, the
last one beside the mux, and the scan_clk port buffer is a BUFx8 as well.
The tree builder's last H-tree level can drive up to 15 leaf buffers over
130 um from one BUFx16f. Each tree net that drives only buffers and gates
and has more than 50 ps of estimated slew at a load gets a larger driver,
and at BUFx16f its loads are split into groups of at most six, each behind
a BUFx16f of its own among its loads, so that every sink below keeps the
same number of levels.
The trunk runs on M5 and M6 with a non-default rule, and the clock cells are
SLVT. The cfg_clk tree is balanced to the mean core_clk arrival, because
paths between the two are timed.

Status and window base
======================

Revisions
---------

ID[15:8] is the revision of the block's base layers and ID[7:0] its metal
revision. Releases 1.4 and 1.5 read 32'h4C46_0200; their function
differs only in the window base at a frame's open (section 10.3). Release
1.2 read 32'h4C46_0100, had no idle bit (STATUS[2] read 0), used other PN generators and took
MEM_BASE live, so a driver that must serve both reads ID before it waits
for STATUS[2]. Metal revision 1 of release 1.2 (32'h4C46_0101) was not
released.

Idle status
-----------

STATUS[2] is 1 while no frame is in flight and no DRAM write is
outstanding, as the scheduler's busy flags in u_sched/u_busy hold them. It
is the NOR of two flags, which reaches the register read mux as one signal,
core_idle:

  idle = !(frame_busy | memwr_busy)

The scheduler keeps a count of frames for each stage range, raised by
open_commit and lowered at the end of the stage, and registers each flag
from its count's next value. The flags of a frame therefore rise together,
at the core edge after its open_commit. The two flags of the term cover the
following.

* frame_busy holds from a frame's open to its last symbol. Its count falls
  with fr_frame_done, which follows the handshake of the frame's last body
  symbol on sym\_.
* memwr_busy holds from a frame's open until its write-transposer bank has
  been drained (wr_frame_done), and also while writes_outstanding is 1: a
  write-transposer bank is full, a write segment is being issued, a
  branch-0 copy waits, or a write awaits its B response. B responses can
  return after the frame's last symbol, so memwr_busy can outlast
  frame_busy.

memrd_busy lies inside frame_busy's range in every cycle and adds nothing
to the term. Its count falls with fr_drain_done, which ends the drain of a
frame's read-transposer bank into a frequency-interleaver bank and marks
that bank full. The output sequencer starts a frame only from a full
frequency-interleaver bank, and frames drain and leave in open order, so
every frame's fr_drain_done comes before its fr_frame_done, at least a
header and 3,780 body symbols earlier. The memrd count is therefore never
above the frame count. Its other term, reads_outstanding, is 1 while a
read-transposer bank in its fill state counts bursts whose last beat has
not returned. A bank fills only for a frame whose descriptor the scheduler
sent after its open_commit, and it becomes full, and can be drained, only
when that count is 0, so a frame's reads are outstanding only between its
open and its drain. A tint_flush can only clear these counts, and a core
reset or core_hold clears the counts, the flags and the read side together.
ingress_busy ends with ing_done, which comes with the write-transposer bank
full and so before every later stage, and lies inside frame_busy's range as
well.

With the core ready and the link up, an idle block reads STATUS =
32'h7. The values in the main cases are listed below.

============================================  ========  ======================================
Case                                          STATUS    Why
============================================  ========  ======================================
First access after a core reset               32'h7     the reset clears the flags and every
                                                        mode word, so no frame opens
CTRL.run = 0, every frame gone and its        32'h7     both counts 0, no write outstanding
writes answered
A frame between its open and its last         32'h3     frame_busy
symbol
Writes awaiting B after the last symbol of    32'h3     memwr_busy (writes_outstanding)
the last frame
noc_rst_n low or its handshake running, no    32'h5     link down, flags untouched
frame in flight
End of that noc reset                         32'h7     link up again
============================================  ========  ======================================

STATUS[1] is link_up of the reset unit's core half, gated with noc_rst_n
taken into core_clk through its own two-flop synchronizer (u_clocks). The
two-cycle status copy holds 0 from the fourth core edge after the pin falls
at the latest, until the handshake after the release ends. A noc
reset alone raises tint_flush and not core_hold, so the scheduler keeps
running and its flags keep their meaning. Frames in flight at a noc
reset still leave, and bit 2 rises once the last of them has left and its
writes have been answered. A cfg reset alone leaves the flags alone. Bit 2
is known after every reset, because the flags are reset with the core and
the read data register takes a value only for an accepted read.

Changing MEM_BASE
-----------------

The core keeps its own copy of the window base, MEM_BASE[31:21], in
u_csr's core half. The copy takes the register's value at every core edge
at which idle is 1 and u_sched opens no frame (frame_opening: its open
request, or any of its states from OPEN_READ to OPEN_HOLD), and holds it
otherwise. It takes the register at the same edges as run_enable takes
CTRL.run, and holds from the open request until frame_busy has risen, so
a frame uses the base taken at the last such edge before its open
request, which is no later than the edge at which run_enable took the run
value that let it open. Every access
of a frame, the read side's at bank allocation and the write side's at the
start of each write segment, uses that base, and no frame uses two
windows. A MEM_BASE write made while frames are in flight takes effect
when the block is next idle. Software changes MEM_BASE in four steps.

1. Write CTRL.run = 0 and wait for its write response.
2. Read STATUS until bit 2 is 1.
3. Write MEM_BASE.
4. Write CTRL.run = 1.

A STATUS read that is accepted at or after the cfg edge of the B response
of the CTRL.run = 0 write, and that returns bit 2 = 1, guarantees that no
frame opens until CTRL.run is written 1 again. This holds also when a frame
was about to open as run was cleared. Both crossings involved are ordinary
timed paths without synchronizers, of one core period (941 ps) each.

* cfg to core: the CTRL.run register feeds the scheduler's run_enable
  register, which takes the new value at the first core edge after the cfg
  edge that changed it. An open decision (open_request, in IDLE) needs
  run_enable = 1.
* core to cfg: the frame_busy and memwr_busy registers feed csr_rdata
  through the read mux. A flag launched at the core edge between two cfg
  edges is captured at the next cfg edge one core period later, so
  csr_rdata holds the flags as they stand after the core edge before its
  own.

The edges below are counted in core cycles from the cfg edge at which the
write takes effect (edge 0).

====  ======================================================================
Edge  Event
====  ======================================================================
0     CTRL.run falls and csr_bvalid rises. run_enable takes 1 a last time.
1     run_enable falls. The cycle from edge 0 to edge 1 is the last in
      which open_request can start a frame.
2     Earliest B handshake, and so the earliest AR acceptance covered.
4     A frame started in the cycle before edge 1 has passed OPEN_READ,
      OPEN_LATCH and OPEN_CALC (open_commit in the cycle before edge 4),
      and frame_busy rises.
5     The flags as registered at this edge are those that an AR accepted
      at edge 2 returns.
6     csr_rdata is loaded for an AR accepted at edge 2 (ar_accepted,
      ar_held and read_go take two cfg cycles).
====  ======================================================================

A read covered by the guarantee takes the flags of edge 5 or later, one
core cycle or more after the last rise of frame_busy that the cleared run
can still cause. frame_busy then stays 1 until that frame's last symbol,
and run_enable stays 0 until CTRL.run is written 1, so bit 2 = 1 means that
every frame started before edge 1 has left, with its writes answered, and
that no other can start. An AR accepted at edge 0, one cfg cycle before the
earliest B handshake, takes the flags of edge 3 and can miss that frame, so
the earliest covered read has a margin of one core cycle. A master that
raises csr_arvalid only after the B handshake has its AR accepted three cfg
cycles later (edge 8 at the earliest, data loaded at edge 12).

Frames that open under the new window leave with correct framing, headers
and TPS, but with some undefined data labels. The interleaver's history lies
under the old window, and a delayed label whose stream position was written
before the change is read from bytes of the new window that the block has
not written since the change. Label i = 52k + b (branch b of 1 to 51) of a
channel's frame n under the new window, counted from n = 0, is defined only
once 72n is at least bM - k, and branch b is whole from n = ceil(bM / 72)
on. The first 170 frames of each channel at M = 240, and the first 510 at
M = 720, therefore carry undefined data labels, and from then on every
label is written under the new window. Branch 0 (i = 52k) is not delayed
and is always defined.

The first DRAM access under the new window is the AR of branch 1 of the
first frame that opens after CTRL.run is set, because a frame's reads start
at its bank allocation and its writes only once its codeword beats have
filled a write-transposer bank. Ring 1 starts at offset 0 of the window, so
for channel c and frame number f the AR's address is MEM_BASE + c x 2 MiB +
((72 x (f mod S_1) - M) mod (72 x S_1)) with bits [3:0] cleared, where S_1
is 8 at M = 240 and 16 at M = 720. At M = 240 and f mod 8 = 0 that is
MEM_BASE + c x 2 MiB + 0x150.

A cfg reset returns the register to 0 at once, but the frames in flight,
and a frame that opens in the cycle after the reset on the run value from
before it, keep their windows and data, because the core's copy holds while
a frame is being opened or in flight. CTRL.run is 0 after the reset, so no
later frame opens, and once the last frame has left the copy takes the
register's value. Software writes
MEM_BASE again before it sets CTRL.run.
