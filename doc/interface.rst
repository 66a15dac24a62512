Ngauruhoe-BRX interface
=======================

Ngauruhoe-BRX receives two beams of complex samples from a down-converter, and talks to a host over two byte-wide
valid/ready links. The host configures the receiver with packets on the ``hi_`` link and reads burst reports,
status responses and notices on the ``ho_`` link. This note gives everything that can be seen at the pins, so that
the chip can be verified from it.

Ports
-----

Every signal is a 3.3 V pad. Inputs are sampled and outputs are launched on the rising edge of the clock named in
the table.

============== ===== ========= ==========================================================================
port           dir   clock     function
============== ===== ========= ==========================================================================
core_clk       in    --        core clock, 138.72 MHz (7.2087 ns), exactly 17 times the sample rate
smp_clk        in    --        sample clock forwarded by the down-converter, 8.16 MHz (122.549 ns)
host_clk       in    --        host link clock, 50 MHz (20 ns)
core_rst_n     in    smp_clk   core reset, active low; asserted asynchronously, released 5 to 60 ns after a
                               rising edge of smp_clk
host_rst_n     in    async     host link reset, active low; asserted and released asynchronously
test_mode      in    static    0 in operation; 1 selects scan test (all domains on core_clk)
scan_en        in    static    0 in operation; 1 shifts the scan chains (with test_mode at 1)
b0_i[5:0]      in    smp_clk   beam 0 in-phase sample, two's complement
b0_q[5:0]      in    smp_clk   beam 0 quadrature sample, two's complement
b1_i[5:0]      in    smp_clk   beam 1 in-phase sample
b1_q[5:0]      in    smp_clk   beam 1 quadrature sample
hi_data[7:0]   in    host_clk  packet byte from the host; scan inputs 0 to 7 in test mode
hi_valid       in    host_clk  hi_data holds a byte
hi_ready       out   host_clk  the receiver takes the byte on this edge
ho_data[7:0]   out   host_clk  report byte to the host; scan outputs 0 to 7 in test mode
ho_valid       out   host_clk  ho_data holds a byte
ho_ready       in    host_clk  the host takes the byte on this edge
============== ===== ========= ==========================================================================

Port timing at the pins:

- Sample inputs and the release of ``core_rst_n`` are valid from 60 ns to 127.5 ns after the rising edge of
  smp_clk that launched them (input delay 5 ns minimum, 60 ns maximum). They are captured on the next rising edge.
- ``hi_data`` and ``hi_valid`` arrive at most 9 ns after a rising edge of host_clk and are held at least 2 ns
  after it.
- ``hi_ready``, ``ho_data`` and ``ho_valid`` are valid 12 ns after the rising edge of host_clk (an output delay of
  8 ns in a 20 ns period), and come straight from flip-flops.

Samples
-------

The receiver takes one complex sample per beam on every rising edge of smp_clk. The sample rate is 8.16 Msps, two
samples per chip of the 4.08 Mcps code. The input never stalls.

Samples are numbered from the release of the core reset. Sample number 0 is the pair captured on the first rising
edge of smp_clk at which ``core_rst_n`` is sampled high, and the count then rises by one at every edge. The count
runs on through memory BIST, host resets and input overruns, and is cleared only by a core reset. Two chips that
share smp_clk and ``core_rst_n`` therefore number their samples alike. The sample number is 28 bits wide and wraps
after 2^28 samples (32.9 s).

An arrival time is given in units of 1/16 sample, as a 32-bit value whose upper 28 bits are the sample number and
lower four bits the fraction. It wraps with the sample number.

If the core cannot take a sample (an overrun, which needs core_clk to run slower than 16 times smp_clk), the sample
is lost and ``OVERRUNS`` counts it. Sample numbers stay correct across up to 15 consecutive lost samples.

Bursts
------

A burst is sent on one beam. It has a header and a data part, both spread by one 128-chip code at 4.08 Mcps.

- The header is ``HEADER_LEN`` periods of the code, each period 128 chips (31.37 us, 256 samples). The chips of
  the last header period are inverted. The receiver finds the end of the header from that reversal, so the
  detection may come in any of the earlier periods.
- The data part carries the coded symbols, two chips per symbol. Symbol j is spread by chips 2j mod 128 and
  2j+1 mod 128 of the code, so the code runs on from the header without a break.
- The payload holds ``PAYLOAD_LEN`` bits (24 to 248, a multiple of 8): PAYLOAD_LEN - 16 data bits followed by
  their CRC-16. The CRC is CRC-16/CCITT (polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF, bits taken most
  significant first, not reflected, no final inversion), sent most significant bit first.
- Six zero tail bits follow the payload, and the PAYLOAD_LEN + 6 bits are encoded by a rate-1/2 convolutional code
  of constraint length 7 with generators 171 and 133 (octal), the bit from generator 171 first. The encoder starts
  in the zero state. This gives 2 x (PAYLOAD_LEN + 6) coded symbols, 508 at the longest.
- The coded symbols are sent differentially. A coded bit of 0 keeps the polarity of the previous symbol and a 1
  inverts it. The reference for the first data symbol is the polarity of the last header period, which is
  inverted. The receiver forms each soft symbol from the product of successive prompt correlations, so it needs no
  carrier phase reference.

A chip of value 0 in the code register is sent as +1 and a chip of value 1 as -1. The signal at the antenna is the
chip sequence times a carrier offset by the burst's Doppler. The receiver covers Doppler offsets within
+/-63.75 kHz, in four search bins 31.875 kHz apart. One bin holds both +63.75 and -63.75 kHz, and the receiver
tells the two sides apart, so bursts are received up to the edge of the range on either side.

The arrival time of a burst is the time of the first sample of its first header chip, in the sample numbering
above.

A burst alone on its beam passes its CRC at a signal-to-noise ratio of 4.6 dB a sample (a signal of 12 LSB
magnitude at the pins over complex Gaussian noise of 5 LSB r.m.s. in I and in Q), except for about one burst in
2,000. Bursts that overlap on one beam may fail their CRC or be lost, because two chips a symbol give the data no
protection, and the ARRIVAL and DOPPLER figures do not hold for them.

Host packets
------------

The host sends packets on the ``hi_`` link. A byte moves on each rising edge of host_clk at which ``hi_valid`` and
``hi_ready`` are both high. Each packet is framed as:

====== ======= ================================================================
byte   name    value
====== ======= ================================================================
0      START   0xA5
1      TYPE    packet type
2      LEN     number of payload bytes, 0 to 17
3..    PAYLOAD LEN bytes
last   CHECK   (TYPE + LEN + sum of the payload bytes) modulo 256
====== ======= ================================================================

The receiver looks for START, and drops any byte seen while it is looking (counted in ``PKT_ERRORS``, once for
each run of such bytes). A packet with a LEN above 17 is dropped as soon as LEN arrives, and the search for START
begins with the next byte. A packet with an unknown TYPE, a LEN that does not suit its TYPE or a wrong CHECK is
read to its end and dropped. Every dropped packet counts once in ``PKT_ERRORS``. A packet acts only once its
CHECK has arrived and matched, so a packet cut short by a reset has no effect. Across a host reset a WRITE is
applied whole or not at all: it acts if the receiver took its CHECK before the reset reached the core (see
Resets), and a WRITE still waiting in the receiver, behind a READ for instance, is dropped. There is no time-out: a
host may stall anywhere in a packet.

========= ===== ========= ==================================================================================
TYPE      name  LEN       payload and action
========= ===== ========= ==================================================================================
0x01      WRITE 2 to 17   ADDR, then LEN - 1 data bytes written to registers ADDR, ADDR + 1 and so on
0x02      READ  2         ADDR, COUNT (1 to 16); answered by a STATUS report of registers ADDR to
                          ADDR + COUNT - 1, each read as that report forms its byte
0x03      BIST  1         FLAGS (bit 0: self-test setting); runs memory BIST and answers with a BIST report
========= ===== ========= ==================================================================================

A WRITE gives no answer. Each byte of a WRITE is judged alone: a byte to a read-only or unused address is ignored,
and a value outside a register's range is refused (the register keeps its value) and counted in ``CFG_REFUSED``.
Addresses of a WRITE or READ wrap from 0xFF to 0x00. A READ with a COUNT of 0 or above 16 is dropped and counted in
``PKT_ERRORS``. A READ waits in the receiver, and holds off the bytes behind it, until the report FIFO has room for
its answer and the answer has read its last register. Register ADDR + k is read 4 + k core_clk cycles after the
report starts, so the bytes behind a READ never change its answer. Counters of the receiver's own events can still
move between the start of the report and the read of their byte.

Registers
---------

Registers are eight bits wide, in the core clock domain, and are set to their reset values only by a core reset.
Memory BIST and host resets keep them.

========== ============== ===== ====================================================================== ========
address    name           type  function                                                               reset
========== ============== ===== ====================================================================== ========
0x00-0x0F  CODE           RW    the next code: byte k bit i is chip 8k + i (see Code changes)          default
0x10       CODE_CTRL      RW    write bit 0 = 1: commit the next code; read: bit 0 commit pending,     0x00
                                bit 1 next-code bank still in use, bit 2 active bank
0x11       THRESHOLD      RW    detection threshold over the noise floor, unsigned 4.4, 0x10 to 0xFF   0x60
0x12       INTEG_LEN      RW    periods summed non-coherently in the search, 1 to 4                    2
0x13       HEADER_LEN     RW    header length in periods, INTEG_LEN + 3 to 15                          6
0x14       PAYLOAD_LEN    RW    payload bits with CRC, 24 to 248, a multiple of 8                      96
0x15       SOFT_SHIFT     RW    right shift from differential product to 4-bit soft symbol, 0 to 7     3
0x16       AGC            RW    bit 7 = 1 holds the quantizer step at bits 4:0 (1 to 31; with bit      0x00
                                7 at 1 a step of 0 is refused); bit 7 = 0 lets the AGC run; bits 6:5
                                are ignored; read: bit 7 as written, bits 4:0 beam 0's step
0x17       SEARCH         RW    bit 0 searches beam 0, bit 1 beam 1, bits 7:2 are ignored. A beam's    0x03
                                sums and floor run on while its search is off.
0x18       LOOP           RW    bits 3:0 code loop gain shift, bits 7:4 frequency loop gain shift.     0x64
                                Reception and the ARRIVAL and DOPPLER figures are given at the reset
                                value. Other values are for evaluation and may lose bursts.
0x20       ID             RO    0xB5
0x21       STATUS         RO    bit 0 BIST has run, bit 1 last BIST passed, bit 2 last BIST used the   0x00
                                self-test setting, bit 3 a sample overrun has occurred
0x22       BIST_FAIL0     RO    failing macros 0 to 7 of the last BIST (bit n = macro n)               0x00
0x23       BIST_FAIL1     RO    bit 0 failing macro 8                                                  0x00
0x24       OVERRUNS       RO    samples lost to overruns, saturating at 255                            0x00
0x25       CAND_FULL      RO    detections dropped with the candidate list or the refiner's queue      0x00
                                full, and detections displaced from a channel by a stronger
                                candidate, saturating
0x26       CAND_EXPIRED   RO    candidates discarded because their header had ended, and channels      0x00
                                that found no header reversal or did not confirm it, saturating
0x27       CAND_MERGED    RO    candidates discarded as a burst already tracked, and detections        0x00
                                replaced in their channel by a stronger one of the same burst,
                                saturating
0x28       BURSTS         RO    burst reports written (counted as each is complete), modulo 256        0x00
0x29       PKT_ERRORS     RO    packets dropped, saturating                                            0x00
0x2A       CFG_REFUSED    RO    register writes refused, saturating                                    0x00
0x2B       REPORTS_LOST   RO    bursts not reported (host link in reset, or abandoned for BIST),       0x00
                                saturating. A report already written and then dropped by a host
                                reset counts in BURSTS, not here.
0x2C       CHANNELS_BUSY  RO    channels allocated now                                                 0x00
0x2D-0x30  SAMPLE_NUMBER  RO    sample number [27:0], most significant byte first, all four bytes
                                taken at one instant when the STATUS report starts; reads
                                0x0FFFFFFF until sample 0 is taken
0x31       CHANNELS       RO    number of channels built (NUM_CHANNELS)
========== ============== ===== ====================================================================== ========

Bits not listed read 0, as does a write-only bit, and an unused address reads 0x00. Counters do not clear on
reading.

Range rules are checked against the values held at the time of the write: INTEG_LEN is refused if
HEADER_LEN < INTEG_LEN + 3, and HEADER_LEN if it is below INTEG_LEN + 3.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

THRESHOLD, INTEG_LEN, HEADER_LEN and SEARCH take effect at the next integration boundary, so each integration is
judged with one set of values. An integration lasts INTEG_LEN periods of 256 samples, and the next one starts when
it ends. The first integration after a reset or a BIST starts at the first sample number that is a multiple of
256.
A channel latches PAYLOAD_LEN, HEADER_LEN, SOFT_SHIFT and its code bank when it is allocated, so a change never
affects a burst that is already tracked. LOOP and AGC act at once.

Code changes
~~~~~~~~~~~~

The receiver holds two codes, the active code and the next code. Searches use the active code, and each candidate
and channel carries the bank it was found with, so that a burst already detected finishes on its own code. The
reset value of both banks is the default code, 0xD6BAC1E8D6541720D7E1AEC41B7EEF0E (chip 127 is the most
significant bit).

- A write to CODE goes to the next-code bank. It is refused while any candidate or channel still uses that bank
  (CODE_CTRL bit 1 reads 1).
- Writing CODE_CTRL bit 0 commits the next code. At the next integration boundary the banks swap roles: the
  written code becomes active and the old active bank becomes the next-code bank, still holding the old code.
- A second commit while one is pending has no further effect, and a commit is held until nothing uses the
  next-code bank.

Reports
-------

The receiver sends reports on the ``ho_`` link, framed like packets:

====== ======= ================================================================
byte   name    value
====== ======= ================================================================
0      START   0x5A
1      TYPE    report type
2      LEN     number of payload bytes
3..    PAYLOAD LEN bytes
last   CHECK   (TYPE + LEN + sum of the payload bytes) modulo 256
====== ======= ================================================================

A byte moves on each rising edge of host_clk at which ``ho_valid`` and ``ho_ready`` are both high. Once
``ho_valid`` is high it stays high and ``ho_data`` holds its value until the byte moves, except in a reset. Reports
follow each other with no bytes in between.

====== ======= ===== ==================================================================================
TYPE   name    LEN   payload
====== ======= ===== ==================================================================================
0x80   NOTICE  1     CAUSE: bit 0 core reset, bit 1 host link reset
0x81   BURST   see   FLAGS, CHANNEL, ARRIVAL (4 bytes), DOPPLER (2 bytes), PEAK, BITS, then the data bytes
0x82   STATUS  1 + n ADDR, then the n register bytes asked for
0x83   BIST    3     RESULT (bit 0 pass, bit 1 self-test setting), BIST_FAIL0, BIST_FAIL1
====== ======= ===== ==================================================================================

The first report after a reset of either domain is a NOTICE. If both domains were reset, one NOTICE carries both
bits. A report is written into the FIFO only when 11 words, the size of the longest report, are free.

Burst report
~~~~~~~~~~~~

A BURST report has LEN = 10 + (PAYLOAD_LEN - 16) / 8, where PAYLOAD_LEN is the value latched for that burst.

======== =========== ==================================================================================
byte     field       meaning
======== =========== ==================================================================================
0        FLAGS       bit 0 CRC correct, bit 1 beam, bit 2 code bank
1        CHANNEL     channel that tracked the burst
2-5      ARRIVAL     arrival time, 1/16 sample units, most significant byte first
6-7      DOPPLER     carrier offset at the end of the header, signed, units of 8.16 MHz / 2^16
                     (124.5 Hz), most significant byte first
8        PEAK        detection peak as a floating value: bits 7:4 exponent e, bits 3:0 mantissa m; the
                     non-coherent sum lies in [m x 2^e, (m + 1) x 2^e) for e > 0, and equals m for e = 0
9        BITS        number of data bits, PAYLOAD_LEN - 16
10..     DATA        the decoded data bits in the order sent, the first in bit 7 of byte 10
======== =========== ==================================================================================

Bits not listed are sent as 0, here and in the NOTICE and BIST reports. The data bytes are sent whatever the CRC
says. The CRC bits themselves are not sent.

For a burst alone on its beam, at the reset LOOP value, whose channel started from the detection at its peak,
ARRIVAL is within 16 (one sample) and DOPPLER within 96 (12 kHz) of the burst's true values. A channel that
started from a detection off the peak, and was not restarted from a stronger one (Outcomes where requests meet),
may give ARRIVAL up to 24 and DOPPLER up to 256 off.

With the decoder idle and the report FIFO empty, ``ho_valid`` rises with a burst's report within 4,096 core_clk
cycles of the capture of the burst's last sample.

Reports without a burst
~~~~~~~~~~~~~~~~~~~~~~~

A channel can start on a detection that noise alone gave, on a code sidelobe of a strong burst more than 2
samples from its peak, or on a candidate first found after its burst's inverted period (a late candidate). Such a
channel takes period boundaries of random sign for the header reversal and its confirmation. A channel on a
sidelobe sees its burst's own reversal, so it passes both checks more often and is then reported with a failed
CRC. Most of these channels are released and counted in CAND_EXPIRED, but about one in ten passes
both checks, runs a data part and is reported. Its report is an ordinary BURST report and counts in BURSTS:

- FLAGS bit 0 is 0, except by chance. The decode of noise passes the CRC-16 with a probability of 2^-16, so at most
  one such report in 65,536 claims a correct CRC.
- CHANNEL, the beam, the code bank and PEAK come from the detection that started the channel, and LEN and BITS
  follow its latched PAYLOAD_LEN.
- ARRIVAL, DOPPLER and the data bytes are what the channel and the decoder produced, and describe no burst.

The host must therefore discard a BURST report whose FLAGS bit 0 is 0. A test on noise alone fails on any report
with FLAGS bit 0 set. Over n such reports a correct chip fails it with a probability of at most n / 65,536.

Outcomes where requests meet
----------------------------

==================================================== ==================================================================
case                                                 outcome
==================================================== ==================================================================
STATUS response and a burst report ready together    whole reports only: the report being written finishes first; of
                                                     reports waiting, NOTICE goes first, then BIST, STATUS, BURST
two bursts finish in the same cycle                  the lower channel number is decoded and reported first; otherwise
                                                     bursts are decoded in the order they finished
two detections in the same sample slot               beam 0 is entered in the candidate list first
candidate list full                                  the new detection is dropped and counted in CAND_FULL
all channels busy                                    candidates are tried in turn, six samples each, and one that
                                                     cannot take a channel goes back to the end of the list. One whose
                                                     header has ended is discarded (CAND_EXPIRED). A candidate whose
                                                     PEAK is at least four times that of the weakest channel still in
                                                     its header (reversal not yet found) takes that channel, and the
                                                     displaced detection counts in CAND_FULL. PEAK values are compared
                                                     only between detections made with the same INTEG_LEN, on the PEAK
                                                     bytes (byte + 0x20 for four times, 3.6 to 4.5 times in sums).
a candidate matching a tracked burst                 same beam and bank, code phase within 2 samples and bin within 1,
                                                     detected before the detection of a channel that tracks, has
                                                     finished or was released, or within one header length after it,
                                                     in whichever order the two were tried. The candidate can replace
                                                     such a channel if the channel is still in its header, both
                                                     detections were made with the same INTEG_LEN, the candidate is at
                                                     another phase or bin and its PEAK byte is at least 0x10 above the
                                                     channel's (1.8 to 2.25 times in sums). If it can replace every
                                                     channel it matches, the nearest of them (smallest code-phase
                                                     distance, then bin distance, then lowest PEAK, then lowest channel
                                                     number) restarts from it when the candidate is tried at an age
                                                     whose remainder modulo 256 samples lies between 96 and 176, and
                                                     that channel's earlier detection counts in CAND_MERGED. At other
                                                     ages the candidate goes back to the end of the list and waits.
                                                     A candidate that cannot replace a channel it matches is
                                                     discarded (CAND_MERGED), and a new burst at that phase and bin
                                                     within that time is discarded too. The other channels that it
                                                     matches keep their bursts.
a channel started on noise or on a late candidate    released and counted in CAND_EXPIRED, or reported with FLAGS
                                                     bit 0 at 0 (see Reports without a burst)
report FIFO full, host stalled                       the decoder holds its result and waits; channels that have
                                                     finished stay allocated; nothing already detected is dropped
                                                     except by expiry
a configuration write in mid-burst                   see Configuration changes: tracked bursts keep their values
PAYLOAD_LEN out of range or not a multiple of 8      refused, counted in CFG_REFUSED, old value kept
READ of SAMPLE_NUMBER                                the four bytes come from one instant
a READ with the report FIFO short of room            the READ waits, and the packets behind it wait too
bytes right behind a READ                            held until the STATUS report has read its last register, so they
                                                     never change its answer; a host reset meanwhile drops them
a BIST packet while BIST runs                        possible after a host reset during BIST, which raises hi_ready for
                                                     two host_clk cycles before it falls again until BIST ends. A
                                                     packet begun then is completed after BIST, so a BIST packet runs a
                                                     second BIST after the first and a READ is answered after the
                                                     NOTICE and the BIST report.
==================================================== ==================================================================

Resets
------

There are two reset pins. Both are asserted asynchronously, and both must be asserted at power-up, because the
NOTICE cause of a host reset is cleared by nothing else. ``core_rst_n`` resets the core and sample domains and
``host_rst_n`` the host link. While either domain is in reset, ``hi_ready`` and ``ho_valid`` are low, so no byte
moves.

============ ====================================================================================================
reset        effect
============ ====================================================================================================
core_rst_n   Everything in the core and sample domains returns to its reset value: registers, counters, sample
             number, search, candidates, channels, decoder. The host link side sees the reset through a
             synchronizer, drops any partial packet and any partial report, and empties both link FIFOs. After
             release the first report is a NOTICE with bit 0 set. A core reset within one core_clk cycle after a
             NOTICE with bit 1 was written loses that NOTICE, and the next NOTICE carries bit 1 again. Minimum
             length: 1 us low, with all clocks running.
host_rst_n   The host link side returns to idle and both link FIFOs are emptied, so a partial packet and every
             queued report are dropped. The core keeps receiving and decoding; a burst that finishes while the
             link is in reset is counted in REPORTS_LOST and not reported. The core sees each edge of the pin 7
             to 29 ns late (the packet parser one core_clk cycle more, or after the WRITE it is applying), so a
             burst whose report would start within that margin is either reported or counted. Registers are kept.
             After release the first report is a NOTICE with bit 1 set. It also carries the cause bits of a
             NOTICE that had not yet been written into the report FIFO, whereas a NOTICE already written is
             dropped with the other queued reports and its bits are not sent again. Minimum length: 200 ns (10
             host_clk cycles) low, with all clocks running. A host that resets the link before it has read a
             queued NOTICE of a core reset gets a NOTICE with bit 1 alone, and tells the core reset from
             SAMPLE_NUMBER and the registers' reset values.
============ ====================================================================================================

The release of ``core_rst_n`` is timed to smp_clk (see Ports), which fixes sample number 0. The host may send the
first packet byte on the first host_clk edge at which ``hi_ready`` is high after a reset; ``hi_ready`` rises within
20 host_clk cycles of the later release.

Memory BIST
-----------

A BIST packet starts the memory self-test of all nine macros. It runs as follows, and takes at most 60 us, plus the
time the host takes to accept the reports already queued.

1. The receiver stops allocating channels and starting reports, and ``hi_ready`` falls. It falls within 12
   host_clk cycles of the packet's CHECK, plus up to 24 if a report is being formed then, because that report is
   finished first. A READ waiting ahead of the BIST packet delays this until the READ's answer is formed.
   Bytes that the host sends after the BIST packet and before ``hi_ready`` falls are dropped, and the rest of a
   packet cut short there is dropped after BIST and counted in PKT_ERRORS.
2. The host link sends every complete report already queued. BIST waits as long as the host stalls ``ho_ready``.
3. The nine macros are tested at speed, three at a time, with a March C- test, with 16 idle cycles around every
   change of a BIST enable or of the port-B clock. Bursts that were being tracked are abandoned and counted in
   REPORTS_LOST: the channels allocated, plus one if a decoded burst had not yet been taken for its report.
4. The AGC (a running AGC restarts at step 8), search, candidates, channels, decoder and both link FIFOs are
   cleared as after a core reset, except bytes taken after a host reset during BIST (Outcomes where requests
   meet). Registers, counters, the sample number and the BIST result are kept.
5. A BIST report gives the result, and ``hi_ready`` rises again. RESULT bit 0 is set only when no macro failed,
   so a run with the self-test setting on a good chip reads 0x02, 0xFF, 0x01.

With the self-test setting the expected data is inverted, so that every macro must fail. The macro numbers used by
BIST_FAIL0 and BIST_FAIL1 are: 0 u_ring0, 1 u_ring1, 2 u_nc0, 3 u_nc1, 4 u_cand, 5 u_sym0, 6 u_sym1, 7 u_surv,
8 u_rfifo.

Test mode
---------

With ``test_mode`` at 1, every flip-flop is clocked from core_clk, the reset synchronizers are bypassed so that
``core_rst_n`` resets the whole chip directly, and ``ho_data[7:0]`` carry the eight scan chain outputs. With
``scan_en`` also at 1 the chains shift, at up to 20 MHz, from ``hi_data[7:0]``.
