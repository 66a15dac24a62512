Ngauruhoe-BRX design review
===========================

The plan was reviewed before any design work against the requirements, by working concrete cases through it:
areas and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans,
and the design's own hazards. A second review of the plan added the cases from R13 on. Each finding below was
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
