Ngauruhoe-BRX design review
===========================

The plan was reviewed before any design work against the requirements, by working concrete cases through it:
areas and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans,
and the design's own hazards. A second review of the plan added the cases from R13 on. A third review, of the
specification's section "Clock tree and power" for release 1.2, by a reviewer with no part in that section, added
R19 to R29. A fourth review, of the receiver's detection and channel allocation rules after lone bursts were
found lost, added R32 to R38 to the findings R30 and R31 that started it, and a fifth, of the host reset's entry
into the core domain and the READ answer, added R39 to R44. A sixth review, of the mended match and restart
rules after a burst was reported twice and a lone burst was lost, added R47 to R51 to the findings R45 and R46
that started it. Each finding below was
fixed in the specification (Ngauruhoe-BRX design specification and Ngauruhoe-BRX interface) or answered with a
reason, and each names the test or run that covers it. A finding whose cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Two fully parallel 128-tap filters, 64 ACS units, delay lines, decoder, host link and BIST came to about 28,000 cells, so even 8 channels gave about 37,000 and NUM_CHANNELS could not reach 32,000.
     - Cell budget per unit. The filter sums eight taps a cycle over its 16-cycle slot; the decoder has 16 ACS units at four cycles a step.
     - runs/cell_counts.csv and runs/abc_script.rst; NUM_CHANNELS = 10 (32,548 logic cells)
   * - R2
     - serious
     - A 248-bit burst has 508 symbols, 34,544 cycles of data plus the header, so it cannot finish inside the 50,000-cycle sustained run.
     - Two chips a symbol. The sustained run uses short bursts on a stated timeline; a separate run sends one 248-bit burst to an idle decoder.
     - bench ``workload`` (17 cycles per sample) and ``long_burst`` (1,443 cycles), ninth pass sign-off
   * - R3
     - serious
     - Port B of u_rfifo reads on host_clk, but in BIST the kit model switches it to B_BIST_CLK while the Liberty times B_DOUT from B_CLK only, so a March read on core_clk was never timed at speed.
     - A glitch-free switch gives port B and its capture register host_clk in function and core_clk in BIST, on B_CLK and B_BIST_CLK, held by case analysis per mode.
     - bench ``mbist`` on RTL and the synthesized netlist; sign-off timing in mode bist passes (ninth pass: setup +0.071 ns at slow)
   * - R4
     - serious
     - A BIST packet while a report drains changes B_BIST_EN within a cycle of a port-B read, the March overwrites queued reports, and stale state survives into function.
     - Quiesce handshake, 16 idle cycles around each enable and clock change, datapath held in reset during BIST and cleared after it, registers and result kept.
     - bench ``mbist_traffic``
   * - R5
     - serious
     - After a reset of one domain the parser, builder, serializer and deserializer stayed in mid-packet, so the next byte was taken as a packet type.
     - Either reset, synchronized into the other domain, returns all four to idle and drops the partial packet or report; frames are recoverable; the first report is a NOTICE.
     - bench ``reset_core``, ``reset_host`` and ``reset_both``
   * - R6
     - serious
     - Nine macros accessed every cycle draw about 85 mW against about 30 mW for the sustained run, so a grid signed off at 1.25 times the sustained run would drop about 60 mV in BIST.
     - March in three groups of three macros; the own IR and current-density script also analyses the BIST run.
     - scripts/ir_em.tcl on the routed base of the third pass with the bench's mbist activity (``make ir-bist``): 60.5 mW core power (75.7 mW analysed), drop within 24 mV on both rails and current density within 70% of the DC limits
   * - R7
     - minor
     - u_cand and u_rfifo read in up to 5.42 ns at the slow corner, leaving about 1.3 ns for wire and setup.
     - Budgets from each macro's own Liberty, capture register in the wrapper, low clock slew at the macros.
     - sign-off timing on the routed layout passes (ninth pass: setup +0.071 ns at slow)
   * - R8
     - minor
     - Window cycles over accepted samples, rounded up, read 18 on a perfect window.
     - Cycles from the first to the last sample edge over one less than the lower accepted count, to three decimals.
     - goal on bench_cycles_per_sample
   * - R9
     - minor
     - A payload length lowered in mid-burst left a channel writing past its slot.
     - Each channel latches the length at allocation; values above 248 are refused.
     - bench ``config``
   * - R10
     - minor
     - u_ring0's pins face the beam-0 band, away from the refiner, so reads would cross the filter's band.
     - The ring controllers stay in their band and send words to the refiner over a registered path.
     - global route of the first full pass (no overflow on any layer)
   * - R11
     - minor
     - A core sized from a lean synthesis could be narrower than the 1,870 um that the south row needs.
     - Core sized from placed area, at least 1,870 um wide; utilization measured without the keep-out.
     - floorplan check in CI
   * - R12
     - minor
     - A channel freed at the end of its burst could take a new candidate and overwrite its slot while the decoder was still busy.
     - Released only after the decoder has read its slot.
     - bench ``workload`` with the decoder busy as bursts finish
   * - R13
     - serious
     - With a header of several periods, a strong burst crosses the threshold one window earlier than a weak one at the same code phase, and a fixed assumption starts one of them 128 symbols wrong.
     - The last header period is inverted. The channel finds the reversal, starts its symbol count there and fixes the arrival period from it. HEADER_LEN is at least INTEG_LEN + 3.
     - bench ``acquisition`` (strong and weaker bursts on each beam)
   * - R14
     - serious
     - A frequency loop alone gives no carrier phase reference, so a burst at 90 degrees has all its energy in Q and one at 180 degrees is inverted.
     - Differential encoding of the coded symbols. Each soft symbol is the real part of the product of successive prompt sums, the last header symbol as the first reference.
     - bench ``acquisition`` (phases 0, 90, 180 and 270 degrees) and ``long_burst`` (1 kHz off a bin centre)
   * - R15
     - serious
     - In scan capture every domain runs on core_clk, and a sample-to-core path that func and bist treat as a crossing has no hold check in any mode.
     - A capture mode: test_mode 1, scan_en 0, core_clk at 50 ns in every domain, without the crossing exceptions, setup and hold at both corners.
     - sign-off timing in mode capture passes (ninth pass: hold +0.139 ns at slow)
   * - R16
     - serious
     - One burst crosses the threshold in several integrations, each adding a candidate, so four bursts can take all 16 channels while later bursts expire in the list.
     - At allocation a candidate matching a held burst (beam, bank, phase within 2 samples, bin within 1) or whose header has ended is discarded and counted.
     - bench ``crowd``, which passes (ninth pass sign-off)
   * - R17
     - serious
     - A code written while channels track bursts would despread their remaining symbols with the wrong code.
     - Two code banks; candidates and channels carry their bank; a commit swaps banks at an integration boundary; writes to a bank in use are refused.
     - bench ``config`` (code change in mid-burst)
   * - R18
     - minor
     - Arrival times counted from each chip's own reset differ by a sample between chips, and BIST would restart one chip's count.
     - core_rst_n is released in step with smp_clk and sample 0 is fixed by the pins; the count runs through BIST, host resets and overruns.
     - bench ``mbist`` (sample count through BIST) and every burst run's arrival times
   * - R19
     - serious
     - The spare flip-flops sit outside the chains, and the scan-shift script counts every scan flip-flop of the netlist against the chains, so it fails on the 1.2 netlist and make signoff with it.
     - The script leaves ``spare_*`` out of its count; the specification's Test section says that spare flip-flops stay out of the chains with their clock tied low.
     - ``scripts/scan_shift.sh`` on the release 1.2 pass (not run yet)
   * - R20
     - minor
     - A spare flip-flop's clock is tied low, and plain check_setup lists it as an unclocked register pin; sign-off's constraint check asks for a clean check_setup.
     - Settled on a trial layout by the sign-off command's constraint, clock, structure, equivalence and LVS checks before the pass; if it fails, the spare flip-flop goes.
     - ``signoff run --only`` on the trial layout with spare cells (not run yet)
   * - R21
     - minor
     - The SRAM clock buffer copied its leaf's cell, now a sg13g2_buf_4, and four SRAM clock nets read 0.185 to 0.253 ns at slow in the tree trial; the slew repair then split one macro's two clock pins behind separate buffers.
     - The SRAM clock buffer is a sg13g2_buf_8 of its own (CLOCK_SRAM_BUFFER).
     - tree-stage log of the release 1.2 pass: no SRAM clock net over 0.18 ns (not run yet)
   * - R22
     - minor
     - Nothing in the tree stage buffers the clock nets that cross a macro row, and a stronger driver cannot carry a 1,500 um detour within 0.23 ns at slow (0.28 ns with a buf_16 on Metal4 and Metal5).
     - The rule of a buf_16 on crossings is dropped. Repeaters at the row's end in the tree stage were tried on release 1.1's tree and trial j's: they found the seven nets that the third ECO round repaired and 41 more, but added 0.2 to 0.7 ns of skew, so the third ECO round keeps the crossings and the tree-stage repeaters stay open.
     - runs/clock_tree.rst (the trial); the third ECO round's repeater count on the release 1.2 pass (release 1.1: 7) (not run yet)
   * - R23
     - minor
     - The tree stage hung a sg13g2_buf_16 beside any clock gate over target, and the gate's weak output carries a buf_16's 17 fF input only 40 to 110 um within 0.23 ns at slow.
     - A sg13g2_buf_8 beside a clock gate (CLOCK_GATE_BUFFER), as the ECO does; buf_16 stays at the pads and the test clock multiplexers.
     - the own clock-path transition check on the release 1.2 pass (not run yet)
   * - R24
     - minor
     - The ratio of slow to typical transition, 1.54 on cell-dominated edges, falls to 1.18 to 1.40 on long clock wires, so 0.23 ns at slow does not bound 150 ps at typical there; a sg13g2_buf_4 leaf with four sinks on 600 um of wire reads 189 ps at typical.
     - Leaf nets are split above 250 um (was 400 um). The specification's Timing budgets section no longer claims the bound; sign-off's clock check holds 150 ps at typical and the own script reports both corners.
     - sign-off's clock-pin slew on the eleventh pass (clocks, 26 of 26); the own clock-path check of that pass had not finished when recorded
   * - R25
     - minor
     - Decap serves no stated target, since the drop limits are static and decap leaves static drop as it is; hot tiles at 60% of the worst from sign-off's map would cover most of the core.
     - Decap stays, as the release asks, sized from the flow's own analysis of the VDD grid fed at the pads (163 tiles, 101 pF, 37,000 um2 in the trial on release 1.1's routed base), LOCKED, and judged on the pass by the IR checks and the ECO's legalization.
     - sign-off IR on the eleventh pass (2.94 mV) and the own IR check of its sustained run (pass); the ECO rounds' legalization passed
   * - R26
     - minor
     - A 30% antenna margin at global route acts on guides only, and the flow's check never sees the macro's own metal, so it would not have put a diode on release 1.1's net15797 and adds diodes elsewhere.
     - The margin stays at 10%. A diode goes beside every SRAM address and control input whose net spans over 100 um, before global routing (175 on release 1.1's tree stage).
     - the stricter antenna probe on the tenth pass's first-round GDS (highest 206.8); not run on the eleventh pass's GDS
   * - R27
     - minor
     - Sign-off's total still carries the reserved pads' 32.96 mW, and nothing holds the core's share to its target.
     - A goal in the sign-off configuration: power less the pad group at most 57.4 mW (the pad group includes the signal pads' 0.12 mW).
     - the goal in ``make signoff`` of the eleventh pass: 45.30 mW, pass
   * - R28
     - minor
     - Power that the plan leaves: the non-coherent sums write four powers by bit mask after each read (about 3.1 mW for both beams over one 64-bit write), and 1,398 ungated registers with a load enable draw 7.55 mW.
     - Not in the first 1.2 pass, whose tree change is estimated at 49 to 52 mW of core power; RTL changes after the freeze wait for the pass's figure.
     - runs/power_1_2.rst (eleventh pass: core 45.30 mW)
   * - R29
     - minor
     - The line trees' skew is about 1 ns at typical but 1.38 ns at slow in the tree trial (release 1.1: 1.27 ns), and hold misses before repair grew from -221 to -275 ns in total.
     - The specification states the slow-corner figure; hold repair covered it in the trial (785 buffers against 831).
     - tree-stage log of the release 1.2 pass (not run yet)
   * - R30
     - serious
     - A lone burst at -54 kHz (HEADER_LEN 6, INTEG_LEN 2, THRESHOLD 0xFF, 12 LSB over noise of 5 LSB) is found in bin 2 with bin 3 the stronger neighbour; its channel starts at +63.75 kHz and is released (CAND_EXPIRED). Within about 10 kHz of the edge the sign of P+ - P- is wrong for up to half the detections.
     - The refiner takes the side of a bin-2 peak from the rotation between the half-segment sums of its ring correlation, falling back to P+ - P-; the candidate word carries the side; the bank starts bin 2 at -2 bins on the - side.
     - bench run doppler_edge (fails on the RTL before the change)
   * - R31
     - serious
     - A lone burst at 24 LSB over 4 (reset values, PAYLOAD_LEN 24) loses all ten channels to the code sidelobes of its first integration, and its candidate waits behind more sidelobes until its header has ended; a first detection a chip or a bin from the peak (+60.6 kHz; 12 over 5 in the partial first period) takes the channel and the peak's detections are merged.
     - Allocation rules in the specification's Channels section: replacement by a detection of the same burst twice as strong at another phase or bin (CAND_MERGED), displacement of the weakest channel in its header by a candidate four times as strong (CAND_FULL), and requeue of a candidate that can do neither.
     - bench scenes lone_sidelobe, lone_neighbour, lone_partial (fail before the change)
   * - R32
     - serious
     - INTEG_LEN 2, HEADER_LEN 6, THRESHOLD 0x60, AGC running, a lone burst of 8 LSB over noise of 5 LSB (first sample 1082.17, -14,978 Hz): the channel holds (phase 57, bin 0, PEAK 0x7A) from a partial integration, and (58, 0, 0x8A) is decided at 2362, just before the reversal at 2362.2. The replacement restarts the channel about 13 samples after the reversal's boundary, the new channel never sees it and is released (CAND_EXPIRED), where the first channel would have found the reversal.
     - A replacing candidate restarts its channel only once it is 96 samples old, by when the channel has judged the boundary after the candidate's peak (segment end at 64 samples, dot product six turns later, boundary within 2.5 samples); a younger one goes back to the list. If the channel found its reversal meanwhile, the candidate is merged (rule 2).
     - bench late_replace (fails before the change, passes after)
   * - R33
     - serious
     - Two bursts on beam 0 three samples apart, each holding a channel in its header from a partial integration at PEAK 0x8A; a detection of the second at p + 2 matches both channels and could replace either. The bank restarted the first channel found, which could leave the first burst without a channel and report the second twice.
     - A candidate that matches more than one channel is discarded in CAND_MERGED (rule 2) and restarts neither. Changed by R46 and R48: a candidate that could replace every channel it matches restarts the nearest.
     - bench pair_between (fails before the change, passes after)
   * - R34
     - serious
     - INTEG_LEN raised from 1 to 4 while every channel is held and a weak burst in its header was found just over the threshold: a noise detection of the first longer integration is about four times larger and displaces it (CAND_FULL). AGC steps shift the sums of one header less.
     - The candidate word carries INTEG_LEN - 1 of its integration (bits 18:17, leaving 17 bits of time), taken by the refiner from the latest integration boundary or the one before; rules 3 and 5 compare only detections of the same length. The quantizer step is not compared, and the specification states its drift.
     - no bench run changes INTEG_LEN with every channel held (not covered); full bench passes with the change
   * - R35
     - minor
     - A bin-2 peak with a sector difference of 0 or 4 and P+ = P-: one text gave the + side on a tie, the specification and the refiner the - side.
     - The specification states that a tie gives the - side, as the refiner does; no other text gives the rule.
     - bench doppler_edge (side of bin-2 peaks)
   * - R36
     - minor
     - A candidate waiting while every channel is held: the specification said it could wait more than 2^19 samples and look young again.
     - Stated bound: at a scan a candidate is below 5,100 samples old (expiry at 14 x 256, a full list scanned within 240 x 6 slots, the refiner's queue 28 slots), so 13 bits of time would do and 17 are kept; scans stop only under BIST, which clears the list.
     - bench crowd and noise (requeue under load)
   * - R37
     - minor
     - 240 waiting candidates and a new peak decided late in its header: "a waiting candidate never holds up a stronger one" is false, and the counting sentence ignores candidates cleared by memory BIST.
     - Stated bound: six slots per candidate ahead, 1,440 samples with the list full, so a strong candidate behind many can expire. BIST clears the refiner's queue and the list without a count; its abandoned channels count in REPORTS_LOST.
     - bench crowd (requeue), mbist_traffic (BIST in traffic)
   * - R38
     - minor
     - The interface note still gives "oldest first" and the old meanings of CAND_FULL and CAND_MERGED, so a bench written from it would count displaced and replaced detections wrongly.
     - The interface rows for all channels busy, a candidate matching a tracked burst, CAND_FULL, CAND_MERGED and the Doppler range land with the specification.
     - the interface note's rows, changed with the specification; no bench run reads the note itself
   * - R39
     - serious
     - The byte FIFO's write pointer, cleared at once by host_rst_n, reaches the core side's synchronizer before the pin reaches u_link_up_sync (a 3 ns lag, the fall 0.5 to 2.9 ns before a core_clk edge): the parser pops a byte pushed eight bytes earlier, so a WRITE or BIST packet cut before its CHECK can act and an idle link counts a packet error.
     - The byte FIFO's pointers and synchronizers are cleared by the core reset alone; while link_up is low the core side flushes the FIFO; the write pointer is held in Gray code alone and a free entry takes every byte offered.
     - a simulation of the byte FIFO and parser alone with the pin delayed 0 to 7 ns (354 of 900 fail before, 900 pass after); not in the bench, which cannot show it
   * - R40
     - minor
     - A WRITE waiting behind a READ, taken whole at the pins, is dropped by a host reset, while the interface said a WRITE whose CHECK was taken is applied whole.
     - The interface says a WRITE acts across a host reset only if the receiver took its CHECK before the reset reached the core, and that bytes waiting behind a READ are dropped.
     - bench scene reset_write (WRITE whole or not at all); the dropped case has no scene
   * - R41
     - serious
     - A host reset before the host has read the NOTICE of a core reset drops it; the next NOTICE carries bit 1 alone, and the registers are at their reset values.
     - None in this change, which repairs the listed faults alone. The interface states the behaviour and how a host tells the core reset (SAMPLE_NUMBER, reset values); the item stays open.
     - not covered
   * - R42
     - minor
     - Power-up with core_rst_n alone leaves the NOTICE cause of a host reset unknown, so the first NOTICE is 0x01 or 0x03.
     - The interface requires both resets at power-up.
     - the bench asserts both pins at power-up; no four-state run with core_rst_n alone
   * - R43
     - minor
     - The interface gave the core side's lag behind host_rst_n as two to three core_clk cycles, against the specification's 29 ns.
     - The interface gives 7 to 29 ns, the parser one cycle more or after the WRITE it applies.
     - wording
   * - R44
     - minor
     - BIST step 4 said both link FIFOs are cleared as after a core reset, while bytes taken after a host reset during BIST are kept.
     - Step 4 refers to the Outcomes row for those bytes.
     - wording
   * - R45
     - serious
     - HEADER_LEN 14, INTEG_LEN 2, THRESHOLD 0xFF, every channel held by ten bursts in their headers, a burst at 20 LSB over noise of 5 LSB whose detections (50, bin 1) wait together with PEAK 0x9C, 0x9D, 0x9A and 0xA8. The younger 0x9D takes the next channel that frees; 0x9C, 512 samples older, matches no channel because the match looked only forward from the channel's detection, takes the following channel, and the burst is reported twice. A displacement by a younger detection does the same.
     - A candidate matches a channel when it was found before the channel's detection or within HEADER_LEN periods after it, decided on the two ages at the scan. A channel's fields are aged out in every state, so the ages never wrap.
     - bench scenes requeue_older (detections waiting together, the younger served first) and displace_older (a displacement); both fail before the change and pass after
   * - R46
     - serious
     - NUM_CHANNELS 16, reset values but PAYLOAD_LEN 24, noise of 4 LSB, a lone burst at 24 LSB and +31.77 kHz: (105, bin 2, 0x68) starts a channel, the peak (107, bin 1, 0xBC) is 40 samples old and goes back to the list, (109, bin 2, 0x69) matches no channel and starts another, and the peak, matching both, is discarded. The burst is lost.
     - A candidate that could replace every channel it matches restarts the nearest (code-phase distance, then bin distance, then PEAK, then channel number).
     - bench scene lone_flanked, the peak between two weaker detections 2 samples either side in the next bin (fails before the change, passes after)
   * - R47
     - serious
     - A restart at any age from 96 samples: an older candidate, or one that comes back from the list late (a later detection, weaker after the AGC raised its step, took the channel), restarts the channel just after its reversal's boundary, and the new channel never sees it.
     - A restart happens only while the candidate's age modulo 256 lies between 96 and 176 samples, by when the old channel has judged the boundary and the new one still has a whole segment before the next; at other ages the candidate goes back to the list.
     - bench scene restart_window, a stronger detection scanned 37 samples after the reversal's boundary behind some fifty noise detections (fails before the change, passes after); late_replace, replace_once and replace_busy restart inside the window
   * - R48
     - minor
     - A strong burst's sidelobe (42, bin 2, 0x94) nearer to a weaker burst's channel (43, bin 1, 0x80) than to its own (40, bin 1, 0xE8) restarts the weaker burst's channel, which the old rule 2 kept.
     - The candidate restarts the nearest channel only if it could replace every channel it matches; otherwise it is merged.
     - bench run pair_between (a candidate that could replace both channels); the case itself has no scene
   * - R49
     - serious
     - A noise detection one sample and a bin from a lone burst's peak starts a channel while the peak waits; the channel passes a false reversal check or is released before the peak returns, so the peak, older or younger, matches it and is merged, and the burst is lost.
     - None in this change. The case needs the channel to leave its header while the stronger detection waits, at least the wait of rule 3 and usually a whole header; the proposed fix (an older candidate twice as strong ignores such a channel) would start a second channel after the reversal when the first holds the burst. The specification states the case and the item stays open.
     - not covered
   * - R50
     - minor
     - Bursts at phases 40 and 43, each channel started 2 samples off its own peak (42 and 45): the second burst's full detection is nearer the first's channel and restarts it; the text said a detection lies nearer its own burst's channel.
     - The specification states that such overlapping bursts can swap channels and the one left without is lost, as the interface allows.
     - wording
   * - R51
     - minor
     - Wording: the last tie-break, the moduli of the phase and bin distances, the claim that every detection of a burst matches its channel, a young candidate under rule 2, the wait for a candidate older than the channel, and whose HEADER_LEN sets the window.
     - The specification and the interface give the channel number as the last tie-break, both moduli, the 2-sample and 1-bin bound, rules 2 and 3 apart, the age window, and the channel's latched HEADER_LEN for the match and the register's for expiry.
     - wording
