==========================
Luino-FBA design review
==========================

.. sectnum::
   :suffix: .

Plan review
===========

The plan was reviewed before design work in three independent passes that
had only the requirements and the plan. They worked
concrete cases through ordinary operation, limits, errors and mode changes,
and the budgets. Each finding below came with a failing case, and the plan
was fixed before the RTL was written. The last column names the testbench
run, model or flow run that covers the finding.

=======  ========  ==============================================  ==============================================  ==============================
ID       Severity  Failing case                                    Fix                                             Covered by
=======  ========  ==============================================  ==============================================  ==============================
DR-01    serious   Ring ordering keyed on (channel, branch) made   Both rules are keyed on the ring slot           burst_pipeline model,
                   every write of a frame wait behind the same     (channel, branch, slot).                        workload at 4 us read latency
                   frame's reads for the whole fabric latency,
                   though the slots are two frames apart. Output
                   fell to about 535 symbols per 1,000 cycles.
DR-02    serious   A drain of one label a cycle frees a            Stage 4 drains two labels a cycle, one from     workload (prints the rate)
                   read-transposer bank only after 3,744 cycles,   each macro of the bank, so a bank is free
                   so at 4.1 us latency the rate drops to about    after about 1,900 cycles and fills in about
                   989 per 1,000.                                  6,500.
DR-03    serious   A burst-table size chosen by cell count alone   The size is kept between 56 and 104. The        workload at 56 entries,
                   could fall to 32, which costs a second round    first synthesis set 56, and the cell            first-synthesis record in runs/
                   trip per frame (about 666 per 1,000).           estimate was corrected instead.
DR-04    serious   At a core reset the busy flags clear, the       The synchronized core reset forces every        four-state reset simulation,
                   gates close a cycle later, and gated            regional gate on, and the minimum reset         reset_core, reset_min
                   registers miss their reset. sym_tvalid could    length covers several gated edges.
                   stay unknown or high with garbage.
DR-05    serious   A core reset alone in traffic left the fabric   u_noc and mem\_ are one reset unit. AR and AW   reset_core, reset_min,
                   running. An open W burst was finished with      stop, open W bursts end with WSTRB = 0, B and   axi_messages model
                   new data, old B and R reached new tables, and   R are sunk by count, and both FIFO sides are
                   the FIFO pointers disagreed.                    reset by handshake.
DR-06    serious   Enable flops and reset synchronizers on the     Enable flops and synchronizers are clocked at   clock report (skew over all
                   trunk ahead of the gates were about 245 ps      leaf level. The enable path keeps about         flops and SRAMs), sign-off
                   early, against an 80 ps skew target.            490 ps.                                         timing of the gate enables
DR-07    serious   4QAM-NR frames end in mid-beat every second     Every mode keeps the phase bit and the          modes
                   frame and dropped 32 bits. A mode write to a    32-bit residue, and a new modulation takes
                   32QAM channel at phase one half misaligned all  effect at the first frame at phase 0.
                   later codewords.
DR-08    serious   The pulled request had no length. A source      The request carries the exact beat count,       stress (source presents the
                   that had already raised cw_tvalid with the old  and the source presents exactly that many.      next beat early)
                   TID at a mid-codeword frame end could not
                   withdraw it, and the port stalled.
DR-09    serious   Transposer macros on one gate were used by      Each gate's flags cover every unit that uses    idle (one channel, long gaps,
                   units under another. u_ingress wrote the write  its registers or macros and rise two cycles     every symbol checked), gate
                   transposer with gclk_memwr closed, u_frame      ahead of the first access.                      access check (V-01)
                   read the read transposer after gclk_memrd
                   closed.
DR-10    serious   SRAM clocks 40 ps early plus 25 ps between      SRAM clocks at most about 15 ps early, their    clock report, hold at the fast
                   gate outputs left 15 ps for the spread in a     55 ps hold bought with about three delay        corner in sign-off timing
                   region, against about 25 ps seen on the kit.    cells an input.
DR-11    serious   The insertion budget (100 + 45 + 200 ps) had    SLVT clock cells, a local gate replaces a       clock report after each tree
                   no room for a local gate. An LVT tree reaches   leaf buffer stage, split about 80 + 40 +
                   about 383 ps, RVT about 460 ps.                 200 ps.
DR-12    minor     The cw\_ and sym\_ input path was given as      The plan gives about 395 ps and no logic        placed timing of the port
                   513 ps. With setup, port buffer, derate and     ahead of the port register.                     paths
                   the register's offset from the mean it is
                   about 395 ps.
=======  ========  ==============================================  ==============================================  ==============================

The review also corrected the beat count of a segment. A 72-byte segment at
8-byte alignment spans at most 5 beats of 16 bytes, not 6.

Second review
=============

A second review of the plan, again by reading alone, gave six cases. Each
was worked through the plan, and each held. The outcome column gives the
rule that now answers it and the run that shows it.

====  ==============================================  ===============================================  ==============================
Case  Failing case                                    Outcome                                          Covered by
====  ==============================================  ===============================================  ==============================
1     A noc reset alone was handled like a core       Held and fixed. A noc reset alone discards       reset_noc, axi_messages model
      reset. With 52 reads outstanding and a W        every open transaction, clears the counts and    (the old rule pairs the
      burst half sent, the fabric (reset with it)     tables on both sides and resets the FIFOs by     WSTRB = 0 beats with the next
      forgot both. The WSTRB = 0 beats then paired    handshake without waiting for responses. Only    live AW)
      with the next AW, and the count of reads        a core reset alone completes and sinks.
      never reached zero, so the block hung.
2     The mapper took the modulation of the output    Held and fixed. Each label byte carries its      modes (modulation change on a
      frame. After a change from 64QAM to 4QAM at     constellation code in bits [7:6], and the        channel at M = 720)
      M = 720, branch b still delivered 64QAM         mapper uses it for every body symbol. TPS
      labels for 10b frames, which were mapped as     bytes carry code 0.
      4QAM with four bits lost.
3     A core reset during a codeword request left     Held and fixed. The source is reset with the     reset_core, reset_min
      the source holding the old channel's beat, so   block, drops its request and restarts every
      the port blocked. If the source restarted,      channel at a codeword boundary. The state
      the state table's stale phase and residue       table, with phase and residue, is cleared for
      shifted every later codeword of a 32QAM         all 128 channels before the first request.
      channel.
4     An asynchronous reset assertion reached the     Held and fixed. Assertion and release pass       reset_min (random start state,
      registers at different times. An AW push        the two-flop synchronizer, the synchronized      each cycle of a crossing),
      could capture a half-cleared address, and the   reset is timed to every register as an           sign-off timing of the reset
      AW FIFO, reset only later, sent a write         ordinary path, and its latency is part of the    paths, four-state simulation
      outside the channel's ring.                     minimum reset length.
5     With core_rst_n alone low, the register port    Held and fixed. csr\_ ready outputs stay 0       reset_core, registers
      still accepted a mode write. It either          while the core is in reset, held by the reset
      answered OKAY and lost the write, or waited     unit or clearing its tables. A MODE_CMD access
      for a core that had forgotten the request.      open when a core reset begins ends with
                                                      SLVERR.
6     After a change of M the rings of the two        Held and fixed. No access of a channel under     m_change, ordering,
      layouts overlap. A delayed branch-2 read of     one M is issued while any access under the       burst_pipeline model
      frame 519 at M = 240 (bytes 600 to 671) and a   other M is outstanding. The pipeline model
      branch-1 write of frame 520 at M = 720 (slot    then showed that this is not enough: the first
      8, bytes 576 to 647) have different slot keys,  frame under the new M must also wait until
      so the write could pass the read.               every write of the earlier frames has been
                                                      issued and acknowledged. Both rules are in the
                                                      specification (section 4.4).
====  ==============================================  ===============================================  ==============================

Tests after the RTL freeze
==========================

Three checks of the RTL were still missing at the freeze, and the sign-off
draw of mutants left eight survivors. The three checks run in an RTL build
of their own (``make tests-owed``), since the bench that sign-off also runs
on the netlists may not reach inside the design, and each was seen to fail
on the bad input named in its row (``make tests-owed-selftest``). The
survivors were answered by stronger checks in the bench's own runs or by a
written reason, after which the draw left four (28 of 30 caught, and 18 of
20 in control logic). In Full 09 the draw leaves three (28 of 30, and 19 of
20 in control logic, with V-10 proved equivalent and not counted). The rows
are listed below.

======  ==============================================  ===============================================  ==============================
ID      Failing case                                    Fix or reason                                    Covered by
======  ==============================================  ===============================================  ==============================
V-01    DR-09 had no check. A macro whose ce is high    A checker bound into luino_fba samples the ENA   all twelve runs in make
        at a core_clk edge that its regional gate does  and SE pins of the gclk_memwr, gclk_memrd and    tests-owed; bad input in make
        not pass loses the access, as when u_ingress    gclk_frame gates at every core_clk_root edge     tests-owed-selftest
        wrote the write transposer before gclk_memwr    and fails on a ce of any of their eight macros
        opened.                                         while both are low. It also matches each
                                                        macro's clock edges to its gate's output, which
                                                        a bind giving u_bank0 a read-transposer clock
                                                        fails. No access met a closed gate, and the
                                                        smallest margins were 6 cycles from opening to
                                                        the first access (gclk_memwr) and 4 from the
                                                        last access to closing (gclk_memrd). A copy of
                                                        sched_busy.sv whose write-side flag counts from
                                                        ing_done fails it in idle. A gate closed one
                                                        cycle early fails nothing, because of those
                                                        margins.
V-02    In zero-delay simulation all bits of a          A model of sync_2ff for RTL-only builds holds    reset, reset_core, reset_noc
        synchronized Gray pointer arrive in one cycle,  each changed bit back one edge with 50%          and reset_min with
        so no run could show a pointer reset of the     probability under +sync_skew, seeded by          +sync_skew=50 in make
        reset handshake taken in part.                  +sync_seed and the instance. With it the four    tests-owed
                                                        reset runs pass at seeds 1 to 3, with 67,148
                                                        late bits and 9,494 FIFO pointer words taken in
                                                        part, 760 of them on a change to zero. FIFO
                                                        pointers sent in binary (a copy of
                                                        async_fifo.sv) pass reset_core without the skew
                                                        and fail with it.
V-03    The four cycles from a frequency-interleaver    A monitor bound into luino_fba pairs every FI    all twelve runs in make
        read to the sym\_ port (specification, section  bank read with the transfer of its body symbol.  tests-owed; bad input in make
        2.3) were never measured.                       It fails when a symbol with no stall in flight   tests-owed-selftest
                                                        and none in the six cycles before its read
                                                        takes more than four cycles. Every such symbol
                                                        took exactly 4. With sym_tready low at times
                                                        (stress, registers) the count stops at up to 17
                                                        cycles, 6 once the stalled cycles are taken
                                                        off. One more mapper register (a copy of
                                                        frame_mapper.sv) fails workload at 5.
V-04    Mutant noc_event_counter.sv:33                  Every write in stress answers SLVERR, 308 in     stress
        (u_write_errors, bit 1 of the carry term stuck  all, and WRITE_ERRORS is checked against that
        at 1) adds 256 to WRITE_ERRORS at its 254th     count. The mutant reads 564.
        error. No run reached 254 write errors.
V-05    Mutant write_segment.sv:399 (busy inverted)     idle starts with a noc reset while no DRAM       idle
        holds writes_outstanding high while the write   access is open and expects FRAMES_LOST and
        side is idle, so a noc reset with nothing open  IRQ_STATUS to read 0. The mutant reads 1.
        counts a lost frame. No run checked
        FRAMES_LOST after such a reset.
V-06    Mutant csr_target.sv:164 (w_accepted stuck at   The register driver drives junk on each payload  stress
        1) lets write_data follow the W port after its  once its handshake is done, and split writes in
        handshake. The driver held its payload and      stress alternate between address first and data
        never sent W before AW.                         first. The mutant writes junk into the mode
                                                        words and stress stalls.
V-07    Mutant write_segment.sv:137 (BACKOFF stuck at   The noc reset at the start of idle (V-05)        idle
        1) takes a flush in IDLE and QUEUE as well,     flushes an idle write side, and the run's DRAM
        pushes voided segments and moves the frame      compare fails with the mutant.
        bank, so later frames are written out of step.
        No run had a flush with the write side idle.
V-08    Mutant write_ring_size.sv:24 (m720 stuck at 1   No test. Slot numbers there stay below 128, so   none (a run of that length
        for mask bit 7, in the read check of            the mask differs only for frames 128 to 255 of   does not fit the bench's 40 s)
        write_tracker) compares bit 7 of the write's    a channel. Reaching them takes 128 frames of
        frame number for branches 13 to 37 at M = 240.  one channel, at least 537,600 cycles, more than
                                                        all twelve runs together. It is not equivalent.
V-09    Mutant noc_reset_core.sv:88 (the FLUSH end      No test. The noc request is still high on entry  none
        stuck at 0 for count_next) enters ACKNOWLEDGE   and clears the count in the first cycle. Only a
        with the count at 3 instead of 0.               second noc reset that drops the request within
                                                        the three FLUSH cycles leaves it, and then the
                                                        settle takes four cycles instead of three and
                                                        REARM follows one cycle later. The outputs
                                                        differ by that one cycle only, which the bench
                                                        does not time.
V-10    Mutant read_burst_table.sv:129 (allocation of   Equivalent: sign-off's mutants check proved it   mutants check
        entry 7 stuck at 0 for entry_word) lets an      in Full 09. An update needs its entry valid at   (Full 09)
        update of entry 7 win over its allocation in    the lookup one cycle before, and an allocated
        the same cycle.                                 entry is free for at least two cycles before,
                                                        so the two never meet in one cycle.
V-11    Mutant read_issue.sv:134 (the reset of          Argued equivalent in operation, not proved.      none
        retry_valid lost) keeps a segment parked in     While the unit is held in reset nothing
        the retry register through a core reset.        refuses, the retry count (8 at most, 15 from
                                                        power-up) runs out and the entry is inserted
                                                        into a present stage that the reset holds
                                                        empty. It leaves before the reset ends, which
                                                        takes at least 16 cycles.
======  ==============================================  ===============================================  ==============================


Implementation review
=====================

The records of the first full run (Full 01) were read against its scripts
and constraints, and six faults were found in the flow (I-01 to I-06). Each
was fixed in the scripts, and the second full run (Full 02) covers it.
Full 02 then showed four more (I-07 to I-10), and Full 03 two more (I-11,
I-12); each was fixed where it arose, and the scripted ECO on the routed
database stays in make signoff for what routing alone may break. The
records of Full 04 (release 1.0) gave four more for release 1.1 (I-13 to
I-16), and those of Full 05 (release 1.1) and of a repeat of its commit
three more for release 1.2 (I-17 to I-19). The rows are listed below.

======  ==============================================  ===============================================  ==============================
ID      Failing case                                    Fix                                              Covered by
======  ==============================================  ===============================================  ==============================
I-01    Hold in shift mode missed by up to 74.5 ps      After the tree the flow reads both modes         Full 02, sign-off slack
        (SS, 34 endpoints). In shift mode the noc and   merged: scan_mode goes free, so the root muxes   hold/shift at SS, TT and FF
        core halves share scan_clk, and the Gray        pass scan_clk too, and scan_in is timed
        pointers into their synchronizers became        against it, hold included. Repair then sees
        scan_clk paths with the noc_clk tree about      the shift paths. The noc_clk tree is brought
        40 ps early. The flow repaired hold in          to the core_clk mean as cfg_clk's is. No
        functional mode only.                           exception was added.
I-02    Slew up to 336.8 ps against 320 at the noc      The root muxes are placed under their clock      Full 02, sign-off electrical
        mux, whose scan_clk input ran 150 um from the   pins, beside the scan_clk pin, at stitching;     slew at SS and FF in both
        pin, and up to 324.7 ps at the SE pins of       the clock step later moves the noc_clk and       modes
        local gate copies, which the clock step added   cfg_clk muxes into their trees (Full 03: 317.8
        after scan_en was buffered.                     ps at the noc mux in shift mode). Design rules
                                                        are repaired with a 10% slew and capacitance
                                                        margin, once more after the clock step.
I-03    The 16 scan_in ports met a scan flop with no    The stitcher puts a buffer beside each           Full 02, sign-off electrical
        buffer, because the ports were buffered before  scan_in pin.                                     port_buffers; scan flush
        the chains existed.
I-04    The RTL proof left 5,765 of 11,603 next         Synthesis maps each register array to one        Full 02, sign-off rtl
        states unproved. Synthesis had widened arrays   register per element before it can widen
        such as u_sched.u_due.due into one word,        write ports, keeps state machine encodings
        recoded state machines and merged the mapper's  (-nofsm) and keeps read registers out of ROM
        level registers into its product ROM, so 1,016  ports (-nordff).
        RTL registers found no partner by name.
I-05    Functional hold at FF was +1.1 ps after         Hold is repaired with a 20 ps margin at the      Full 02, sign-off slack
        routing, though repair kept 10 ps: routing and  clock step and after global routing.             hold/func at SS, TT and FF
        extraction took 9 ps.
I-06    The chains ran from 259 to 822 flops, so the    Chains stay within their domain and are cut to   Full 02 stitching report,
        longest set the tester time. Within each        equal length there. The cfg_clk domain has 258   scan flush; chain table in the
        domain they were equal, but the table was in    flops, so its one chain is short; mixing         specification
        no document.                                    domains would take the longest from 822 to
                                                        about 780 flops at the cost of a lockup latch.
I-07    Full 02 missed hold in shift mode by up to      The merged constraints narrow the resets' hold   Full 03 and Full 04, sign-off
        50.5 ps on the three raw resets into their      exception to the functional clocks and give the  slack hold/shift at SS, TT and
        synchronizers. The merged repair constraints    resets a minimum input delay against scan_clk,   FF
        kept the functional hold exception on the       so that repair at the clock step and after
        resets, while shift mode times them from the    global route sees these paths.
        tester.
I-08    Full 02 missed slew in shift mode at two        Each scan_out buffer stands beside its pin, so   Full 03 and Full 04, sign-off
        scan_out buffers (333.0 ps). They stood at      the long wire is an inner net that placement's   electrical slew/shift
        their chains' last flops, far from their pins,  repair buffers; the merged constraints load
        and were repaired for the functional 4 fF       scan_out with 10 fF.
        load, not shift mode's 10 fF.
I-09    Three flops of u_tint/u_write lay about 108 um  The clock step gives clock sinks more than 80    Full 03 and Full 04, sign-off
        from their leaf clock buffer, and their clock   um from their driver a buffer of their own       clocks slew/func and
        pins saw 81.5 ps slew against 60 at TT.         halfway along the wire.                          slew/shift
I-10    The core_clk trunk's double-width rule drew M4  The trunk's rule keeps double spacing at the     Full 03 and Full 04, sign-off
        and M5 wires at an even multiple of the         default width.                                   drc
        minimum width, which the deck bars (M4.W.3,
        M5.W.3, 8 markers near (57, 169) um). Full
        01's sampled windows missed the trunk.
I-11    Full 03 missed hold in shift mode at FF by 5.4  The merged constraints give every data port      Full 04, sign-off slack
        ps on csr_awaddr[5] and two csr_wdata bits      minimum input and output delays against          hold/shift at SS, TT and FF
        into their sample flops. Shift mode counts the  scan_clk as well, so that repair sees each
        tester's zero input delay from scan_clk's mean  port's shift-mode hold check; setup keeps the
        arrival over every register, while the merged   functional budgets.
        constraints held the CSR ports against cfg_clk
        alone.
I-12    Full 03 ended with core_clk skew 80.6 ps        After the balance, the clock step gives flops    Full 04, check-clocks
        against 80 at SS. The balance matches branch    more than 68 ps before the latest core_clk sink
        means, and the tree builder's spread inside     a leaf buffer of their own on their net
        gclk_frame left flops of u_frame/u_sequencer    (flow/cts_trim.tcl). On Full 03's tree: 12
        80 ps before the latest sink.                   buffers, estimated skew from 80.4 to 67.5 ps.
I-13    Full 04 held 7,144 hold buffers, 4,834 of them  After the tree, each domain's chains are         Full 05, make hold-census
        on shift chain hops, every one between two      stitched again leaf by leaf                      and check-scan
        leaf nets; no hop inside a leaf had one. The    (flow/cts_scan_order.tcl). Leaf changes fall
        chains were stitched before the tree existed.   from 7,905 to 1,061, hold buffers from 7,144
                                                        to 2,335 (454 of them on hops).
I-14    Full 04 had up to 161.8 ps of routed slew at    Tree nets over 50 ps of estimated slew get a     Full 05, check-clocks
        leaf buffer inputs, where one BUFx16f of the    larger driver, or at BUFx16f have their loads    clock-tree slew
        last H-tree level drove up to 15 leaf buffers   split into groups of at most six, each behind a
        over 130 um.                                    buffer among its loads. Worst routed tree
                                                        slew 76.9 ps at SS.
I-15    The noc_clk root mux lay about 145 um from its  Each root mux input more than 50 um from its     Full 05, sign-off electrical
        pins: 315.4 ps of slew on its scan_mode select  source gets BUFx8 repeaters, the last beside     and check-clocks
        and 141.3 ps on scan_clk in shift mode at SS.   the mux; the scan_clk port buffer is a BUFx8.
                                                        Worst data slew 299.8 ps.
I-16    The finish step printed core_clk insertion      The finish step holds scan_mode low for its      Full 05, 6_clock_trunk.rpt
        397.3 ps (378.4 nominal) against the clock      tree figures, and every branch must be reached   against check-clocks
        report's 334.3 ps. Under the merged             by one clock (FLW 954, 955). On Full 04's
        constraints the root muxes pass scan_clk, and   database the figures then read 334.3 ps and
        the latest arrival over all clocks was          78.2 ps at SS, as the clock report does.
        scan_clk's.                                     Full 05: 323.7 ps and 59.4 ps in both.
I-17    Full 05 held +9.0 ps of hold at FF on an SRAM   The ECO times both modes, merged, on the         Full 07, sign-off slack
        write-data input; at global route the same      routed parasitics and repairs every endpoint     hold/func and hold/shift at FF
        path had +24.5 ps. The estimate put 21.0 fF on  below 15 ps at FF. Full 07: 18 endpoints, 19
        the launching net where extraction found 13.7,  buffers, +8.7 ps before and +14.9 ps after in
        so routed data paths were faster. The ECO       both modes.
        timed shift mode only, where OpenSTA passes no
        edge through ICGs with SE held at 1, and saw
        +20.2 ps.
I-18    Two runs of one commit parted at the            The old hop buffers are taken in name order      record repeat_01 in runs/:
        detailed route. The clock step removed the      (commit f9c402a). Two clock steps and two        routed DEFs identical
        old scan-hop buffers in the order of their      global routes from one placement give
        Tcl handles, which hold addresses, so freed     byte-identical databases.
        instance IDs went to other repair buffers in
        each run, and the router takes objects in ID
        order.
I-19    Full 07's hand-off spare list left out the      The list gives the tie cells too (commit         make check-views, sub-check
        clusters' TIEHI and TIELO cells, and the        25c6ff8).                                        spares, on Full 07's database
        read-back against the routed DEF reported
        them as spares missing from the list.
======  ==============================================  ===============================================  ==============================

Metal revision 1 review
=======================

The plan of metal revision 1 (release 1.3), a change of function made from
release 1.2's spare cells in metal only, had one review pass before the
change was made. Its five findings are listed below with the test or run
that covers each.

======  ==============================================  ===============================================  ==============================
ID      Failing case                                    Fix                                              Covered by
======  ==============================================  ===============================================  ==============================
E-01    The bench of release 1.2 expects STATUS =       The two expectations read 32'h7 in the           bench of the changed block
        32'h3 after a reset and at the end of           patched bench, listed as changed tests.          (12 runs)
        reset_noc; with STATUS[2] = 1 at idle the
        changed block reads 32'h7.
E-02    memrd_busy lies inside frame_busy's range, so   idle = !(frame_busy | memwr_busy). The broken    the three [[fault]] entries of
        a broken copy without it behaves the same and   copies drop frame_busy, drop memwr_busy, or      the changed block (faults);
        is never caught.                                keep the ID's low byte; the idle run holds       idle run
                                                        write responses past the last symbol.
E-03    The incremental router on a routed database     Every net that the ECO leaves alone is made a    frozen, layers V5 to M7 and
        moves neighbours and the clock trunks on M5     special net in a scratch design read from the    base_layers unchanged
        and M6 and cannot lower its top layer, so       DEF; only the changed nets are routed, on M2
        frozen layers above M5 would fail.              to M5, and their wires are copied into the
                                                        patched database.
E-04    The flow's default is 8 threads and release     The base variant is always built at 12           base-digest (make metal1);
        1.2 was built at 12; a rebuild at 8 gives       threads; the reference digest is release 1.2's   run record metal1_base_rebuild
        other base layers, and a digest taken from a    own final DEF.
        new run only compares the rebuild with itself.
E-05    The four-state reset simulation reads no        The first access after each reset in the main    bench and gate simulation of
        register and csr_rdata has no reset, so it      bench is a STATUS read.                          the changed block
        cannot show the new bit known after reset.
======  ==============================================  ===============================================  ==============================
