Ngauruhoe-BRX design specification
==================================

Ngauruhoe-BRX is the inbound burst receiver of a BeiDou RDSS central station. It takes two beams of 6-bit I/Q at
8.16 Msps, searches each beam for the 128-chip burst header, tracks each detected burst in one of NUM_CHANNELS
channels, decodes it with a rate-1/2, K = 7 Viterbi decoder and a CRC-16 check, and reports it to the host over an
8-bit link. It is built flat as ``brx_chip`` in IHP SG13G2, with a pad ring, nine SRAM macros and about 32,000
standard cells, at 138.72 MHz. What is seen at the pins is specified in the interface note (Ngauruhoe-BRX
interface); this note covers the inside.

Units and data flow
-------------------

``brx_chip`` holds the pads and one instance ``u_core`` of ``brx_core``, which holds every unit below.

============= ========================================================= ============ ==========================
unit          modules                                                   clock        memories
============= ========================================================= ============ ==========================
input         brx_sample_capture, brx_sample_fifo, brx_agc,             smp, core    u_ring0, u_ring1
              brx_requant, brx_ring
search        brx_matched_filter, brx_noncoherent (one each per beam)   core         u_nc0, u_nc1
detector      brx_detector, brx_refiner, brx_candidate_list             core         u_cand
channels      brx_channel (NUM_CHANNELS copies), brx_channel_bank,      core         u_sym0, u_sym1
              brx_loop_filter, brx_symbol_buffer
decoder       brx_decoder, brx_acs_array, brx_traceback, brx_crc16      core         u_surv
host link     brx_host_rx, brx_host_tx, brx_packet_parser, brx_config,  host, core   u_rfifo
              brx_report_builder, brx_report_fifo
test          brx_mbist, brx_clock_gate, brx_clock_mux, brx_sync,       all          all nine
              brx_reset_sync, brx_sram_1p256x64, brx_sram_1p256x48,
              brx_sram_2p256x32
============= ========================================================= ============ ==========================

The samples flow from the pads through capture, the sample FIFO and requantization into the ring, both matched
filters and every channel. The matched filters feed the non-coherent sums, whose completed words go to the
detector. Detections are refined and queued in the candidate list. The channel bank gives each candidate a free
channel, which writes its soft symbols into its slot of a symbol buffer. When a channel has written all its
symbols the decoder reads the slot, decodes and checks it, and the report builder writes the burst report into the
report FIFO, from which the host link sends it.

Sample slot
~~~~~~~~~~~

The core works in sample slots. ``brx_sample_fifo`` pops one entry (both beams) when the FIFO holds one and the
previous slot is over, and then counts 16 cycles. With smp_clk at exactly 1/17 of core_clk a slot starts every 17
cycles, and the spare cycle absorbs synchronizer jitter. Every per-sample task finishes within the 16 cycles of its
slot, or is pipelined so that it accepts a new sample every 16 cycles. Nothing downstream can stall the input.

The slot bus is shared by every unit:

==================== ====== ===================================================================================
signal               width  meaning
==================== ====== ===================================================================================
slot_start           1      one-cycle pulse at the pop; raw samples and sample number valid in this cycle
slot_cycle           4      0 in the cycle of slot_start, counting to 15 and holding there until the next start
sample_number        28     number of the sample in this slot
raw_b0, raw_b1       12     {i[5:0], q[5:0]} of each beam, held for the slot
quant_valid          1      one-cycle pulse one cycle after slot_start
quant_b0, quant_b1   6      requantized {i[2:0], q[2:0]} of each beam, held for the slot
==================== ====== ===================================================================================

Requantized values use odd levels: bit 2 is the sign (1 for negative) and bits 1:0 the magnitude index m, so the
value is +/-(2m + 1), one of +/-1, +/-3, +/-5, +/-7. Negating a value only flips its sign bit.

Input
~~~~~

``brx_sample_capture`` registers the 24 sample bits on smp_clk, together with ``core_rst_n`` sampled once on
smp_clk (a timed input, not a synchronizer, so that sample 0 is fixed by the pins). It counts samples and writes
each sample pair with the low four bits of its count into ``brx_sample_fifo``, four entries of 28 bits with 3-bit
Gray pointers. On the core side the FIFO recovers the sample number from those four bits, so up to 15 lost samples
keep the count right, and counts overruns.

``brx_agc`` sets the quantizer step T (1 to 31, in input LSBs) of each beam, starting at 8. A block is the 128
samples that share sample number bits 27:7 (256 values of I and Q), and it is judged at the sample with bits 6:0
equal to 127. The AGC counts the values with abs(x) >= T, stopping at 256. Above 160 it raises T by one, below 128 it
lowers T by one, within the range. With AGC bit 7 set the step follows the register value, and the AGC resumes from
it on release. ``brx_requant`` gives m = (abs(x) >= T) + (abs(x) >= 2T) + (abs(x) >= 3T).

``brx_ring`` keeps the last 1,024 raw samples of its beam in u_ring0 or u_ring1: sample n goes to word
(n / 4) mod 256, lane n mod 4, by bit mask. A lane is 16 bits, {i[5:0], q[5:0], n[3:0]}, so a reader can confirm
that a word still holds the samples it expects. The ring controller serves read requests from the refiner between
its writes and returns each word over a registered path.

Search
~~~~~~

``brx_matched_filter`` keeps a 256-sample delay line of requantized samples (1,536 flip-flops per beam, shifted once
a slot behind a clock gate). Its output at sample n correlates the delay line with the active code at chip spacing,
in four segments of 32 chips:

    S_m(n) = sum over k = 32m .. 32m + 31 of c_k x(n - 255 + 2k)

where c_k = +1 for a chip of 0 and -1 for a chip of 1, and x is the complex requantized sample. The sum is formed
over the slot, eight taps per cycle through tap multiplexers into a small adder tree and four complex segment
accumulators. A 4-point DFT over the segments gives the bins

    Y_b = sum over m of S_m (-j)^(m b),  b = 0, 1, 2, 3

which cover Doppler offsets of 0, +31.875, +/-63.75 and -31.875 kHz. One squarer forms the powers
P_b = (Re(Y_b)^2 + Im(Y_b)^2) >> 6 in turn, and the completed words of a slot reach the detector at slot cycles
7 to 14 of the next slot. With 3-bit samples a power cannot exceed 25,088, so it needs no
saturation. After a datapath reset every tap of the delay line reads +1+j.

``brx_noncoherent`` adds the four powers into the word of u_nc0 or u_nc1 at address (n mod 256), the code phase,
by read-modify-write, with saturation at 65,535. In the first period of an integration the word is written without
the old value. In the last period the completed word also goes to the detector. A word holds P_0 to P_3 as four
16-bit fields, P_0 in bits 15:0. The search unit of beam 0 also sets the integration boundaries, where the
shadowed settings are applied. An integration starts when the previous one ends, and the first one after a reset
or a clear starts at the first sample number that is a multiple of 256. Each integration lasts INTEG_LEN periods
as applied at its start.

Detector
~~~~~~~~

``brx_detector`` takes the completed words of both beams (beam 0 first within a slot). The two search units run
in step, so one time and one bank serve both. For each beam it keeps floor = (sum of all 1,024 sums of the previous
integration) / 1,024, and a sum is over the threshold when 16 x sum > floor x THRESHOLD. A sum over the threshold
that is not lower than its neighbours at code phase +/-1 in the same bin, and in the two neighbouring bins at the
same phase (bins wrap round, so bin 0's neighbours are 1 and 3), is a peak; ties count as peaks. Phases 0 and 255
are compared with their one in-range neighbour. THRESHOLD and SEARCH are taken when the previous integration's floor
is complete. The first integration after a reset or a clear has no floor and gives no detection.

Phase p is decided when the sums of phase p + 1 arrive, and phase 255 by four dummy arrivals after its bin 3.
Within a word the bins go 0 to 3, and within a bin beam 0 before beam 1, and candidates reach the list in that
order.

``brx_refiner`` refines each peak, taking them from a queue of four pending detections. A detection is dropped,
and counted in CAND_FULL, only if all four entries are occupied in its decision cycle. One refinement takes at most
118 cycles (seven slots). The Doppler fraction is q = floor(8 abs(P+ - P-) / (P0 - min(P+, P-))), or 0 when the
divisor is 0, with the sign of P+ - P- (positive towards bin b + 1). The code-phase fraction comes from the ring:
the refiner reads the period that ended at the peak, one word a cycle, and correlates the raw samples
x(n - 256 + 2j), j = 0 to 128, with chips c_(j-1) (late) and c_j (early), turning each chip by its segment's
(-j)^(m b). Each magnitude is abs(Re) + abs(Im), and q = floor(8 abs(L - E) / (L + E)) for the magnitudes L and E.
Both fractions are +min(q, 7), or -min(q, 8) when the lower neighbour is the stronger, in 1/16 bin or 1/16
sample. A divider of four steps serves both.

Bin 2 holds both +63.75 and -63.75 kHz, and the four segments cannot tell them apart. Near the bin's centre the
neighbours P+ and P- hold only a few percent of the peak's power, so the sign of P+ - P- is mostly noise there.
The refiner therefore takes the side of a bin-2 peak from the rotation within a segment:

- While it correlates the ring, it also sums E + L over the first half and over the second half of every segment
  (ring words 16m to 16m + 7 and 16m + 8 to 16m + 15), giving H1 and H2. The second half lies 32 samples after the
  first, so a burst at Doppler f turns H2 from H1 by about 90 x f / 63.75 kHz degrees: +67.5 to +90 degrees on the
  +63.75 kHz side of bin 2, and -67.5 to -90 degrees on the -63.75 kHz side.
- Each of H1 and H2 is placed in one of eight 45-degree sectors, numbered counter-clockwise from the positive real
  axis, from the signs of its parts and which part is the larger in magnitude. The sector of H2 less that of H1,
  modulo 8, gives the side: 1 to 3 the + side, 5 to 7 the - side.
- A difference of 0 or 4 leaves the side to the neighbours: the + side when P- is the larger, the - side
  otherwise (a tie gives the - side).
- When the side and the sign of the fraction disagree, the fraction is taken as 0, since the peak then lies near
  the centre of the bin.

The side goes into the candidate word, and the channel starts on that side of bin 2. We checked the rule in a float
simulation built on the reference model's search functions: lone bursts of 5, 8 and 12 LSB per component over
noise of 5 LSB, and 24 over 4 (INTEG_LEN 2, THRESHOLD 0xFF, step 4), 100 random arrivals and carrier phases at
each of -63.7, -63, -62, -60 to -48 (every 2 kHz), +52, +56, +60, +63 and +63.7 kHz. Of 15,813 detections in bin
2, 7 took the wrong side, all at 5 LSB (of 2,702 there), and 37 were left to the neighbours. The sign of P+ - P-
alone was wrong for 3,960 of them, about half within 2 kHz of the edge and still 2 of 301 at 54 kHz for 12 LSB.
So the receiver covers the whole range of +/-63.75 kHz and needs no guard band next to the edge of bin 2.

Every refinement window lies in samples written since the last reset or clear, and a lane always holds the latest
sample of its residue modulo 1,024, so the ring's sample tags need no check. The peak is given as the smallest
exponent e for which P0 >> e is below 16.

``brx_candidate_list`` keeps candidates in u_cand. Words 0 to 15 are the channel records (one per channel), and
words 16 to 255 are a circular queue of 240 candidates. Candidate word:

========= ======= ======================================================================
bits      field   meaning
========= ======= ======================================================================
47        beam    beam of the detection
46        bank    code bank the search used
45:38     phase   code phase, the sample number of the peak modulo 256
37:34     pfrac   code-phase fraction, signed, 1/16 sample
33:32     bin     Doppler bin
31:28     bfrac   Doppler fraction, signed, 1/16 bin
27:20     peak    peak sum, floating as in the BURST report
19        side    1 for the -63.75 kHz side of bin 2, otherwise 0
18:17     integ   INTEG_LEN - 1 of the integration that gave the detection
16:0      time    sample number of the peak, bits 16:0
========= ======= ======================================================================

The age of a candidate at any scan is below 5,100 samples: it expires at the first scan after 14 x 256 samples
(HEADER_LEN 15), a full list is scanned within 240 x 6 slots (see Channels), and the refiner's queue adds at most
28 slots. Thirteen bits of time would do, so the seventeen kept leave a wide margin, and merges and channel
time-outs use only bits 12:5. Scans stop only under ``alloc_hold``, and the memory BIST behind it clears the list
before they resume.

Channel record word: bits 47:16 the arrival time (set when the channel finds the end of the header), 15:0 the
DOPPLER field of the report; the rest of the report (beam, bank, peak) comes from the channel's own registers.

Channels
~~~~~~~~

``brx_channel_bank`` gives candidates to channels, one at a time, taking the head of the candidate list. It scans
the head candidate over five slots, whether or not a channel is free, and reads every channel's detection, whether
the channel is still in its header (started, reversal not yet found), and whether it is free. A candidate matches
a channel when both hold the same beam and bank, code phases within 2 samples and bins within 1 (phases taken
modulo 256 and bins modulo 4), and the candidate was found before the channel's own detection or within
HEADER_LEN periods after it. A channel that tracks, has finished, or has been released but still holds its
detection, counts for the match until (2 HEADER_LEN - 1) x 256 samples after that detection, so that late
duplicates of a burst do not take a second channel, and older ones do not either when a younger detection took
the channel first. Both figures use the HEADER_LEN that the channel latched, and expiry uses the register's. The
bank compares the ages of the two detections at the scan, not their times, so the match does not depend on the
order in which the detections are scanned.

A candidate can replace a matching channel when that channel is still in its header, its detection has the same
integration length and lies at another phase or bin, and the candidate's PEAK is at least twice that channel's.
Of the channels that a candidate matches, the nearest is the one with the smallest code-phase distance, then the
smallest bin distance, then the lowest PEAK, then the lowest channel number. The candidate is then dealt with by
the first rule that applies:

1. Its header has ended (its age is more than (HEADER_LEN - 1) x 256 samples): discarded, CAND_EXPIRED.
2. It matches a channel that it cannot replace: discarded, CAND_MERGED.
3. It matches channels and can replace every one of them: when its age modulo 256 lies between 96 and 176
   samples, the nearest of them restarts from it, and that channel's earlier detection counts in CAND_MERGED.
   At any other age the candidate goes back to the list as in rule 6.
4. A channel is free: the lowest free channel starts from the candidate.
5. Its PEAK is at least four times the weakest detection of the same integration length among the channels still
   in their header: that channel restarts from the candidate, and the displaced detection counts in CAND_FULL.
6. Otherwise the candidate goes back to the tail of the list and the next one is scanned. Its expiry is still
   judged on its own time, so a candidate that never finds a channel ends in CAND_EXPIRED.

The channel of a burst is decided by its strongest detection, not by its earliest. Both factors are applied to
the PEAK bytes: the candidate's byte must be at least the channel's byte plus 0x10 for twice, or plus 0x20 for four
times, which is 1.8 to 2.25 times and 3.6 to 4.5 times in sums.

- Twice, for a replacement. A first detection that should give way is a code sidelobe a chip from the peak
  (often in the burst's partial first period) or a sidelobe in the neighbouring bin, and the peak is many times
  stronger. Detections of similar strength also move between neighbouring phases and bins by noise, and a restart
  costs the channel the header it has tracked. The factor keeps the channel on its first detection in that case.
- Four times, for a displacement, from the default code's sidelobes. In the float search sums of a lone burst
  (noise free, full or partial integrations, five Doppler offsets) the largest sum more than 2 samples from the
  peak was 0.11 of the peak (-9.6 dB). So a burst's peak is at least 9 times any of its own sidelobe detections and always
  takes a channel held by one, while a burst displaces another burst's channel only from a detection 3.6 times
  stronger, and with its sidelobes only when it is about 33 times (15 dB) stronger.

The age window of rule 3 keeps a channel that is about to find its reversal. The burst's period boundaries lie
at n + 1 + 256 k for a candidate peak at sample n, and a matching channel's lie at most 2.5 samples later. A
channel judges a boundary within 74 samples: its first segment ends 64 samples after the boundary, and the dot
product leaves the loop filter at the sixth turn after that. A restart between a boundary and that judgement
would lose the boundary, and when it is the reversal's the burst is lost. A detection decided in the period just
before the inverted period would otherwise restart the channel about 13 samples after the reversal's boundary,
and an older candidate, or one that comes back from the list late, could restart it at any point of a period.
From 96 samples after a boundary the channel has judged it. If the channel found its reversal there, the
returning candidate is merged by rule 2, otherwise it restarts the channel. Up to 176 samples after the
boundary, the new channel still has a whole segment of 64 samples, with a margin for the restart's own delay of
two slots, before the next boundary.

A candidate that matches two channels lies between two bursts, or between two detections of one burst. It
restarts one of them only if it could replace both, and then the nearer:

- The strongest detection of a burst between two weaker detections of the same burst that took channels while
  it waited, for instance a code sidelobe in the next bin 2 samples before the peak and another 2 samples after
  it: the strongest detection restarts the nearer of the two, or the weaker where both are equally near, and
  the burst's channel follows it. The other channel keeps tracking the sidelobe and is released or reported with
  a failed CRC, as any channel started on a sidelobe.
- A detection that is weaker than, or at the place of, one channel it matches is a duplicate or a sidelobe of
  that channel's burst, so it is merged and both channels are kept. A sidelobe of a strong burst in the next bin
  that is nearer to a weaker burst's channel than to its own thus leaves the weaker burst its channel.
- Two bursts whose peaks lie within 2 samples and a bin of each other count as one burst, as in the match. A
  detection of one that is twice as strong as both channels restarts the nearer, which need not be its own
  burst's: bursts 3 samples apart, each found first 2 samples off its peak, can swap channels, and the burst left
  without one is lost. Such bursts overlap on one beam, and the interface lets them be lost or fail their CRC.

Every detection within 2 samples and a bin of a channel's detection, and made before it or within HEADER_LEN
periods after it, matches that channel in whichever order the detections are scanned. A younger detection can
take a channel first when an older one waits in the list, as a candidate that goes round the list or waits for
its restart does, and the older one is then merged into that channel, or restarts it when it is twice as strong.

A channel that left its header before a stronger detection of its place returns from the list makes the bank
merge that detection (rule 2), whichever of the two is older. When that channel was started on noise or a
sidelobe near the burst's peak, for instance one sample and a bin away, the burst is lost. This needs the channel
to pass its reversal check, or be released, while the stronger detection waits, which takes at least the wait of
rule 3 and usually a whole header.

The PEAK bytes are absolute sums, and a detection from an integration k times longer is about k times larger
for the same signal to noise ratio. Rules 3 and 5 therefore compare only detections of the same integration
length, and a candidate neither replaces nor displaces a channel whose detection came from another length.
The refiner takes the length from the INTEG_LEN applied at the latest integration boundary, or at the one before
when the peak lies in the period just before the latest boundary. A detection leaves the refiner less than a
period after its integration ends, so no other boundary can lie between. The quantizer step is not compared. The
AGC moves it by one per 128 samples, so the sums drift between the integrations of one header: a strong burst
lowers its own later sums as it raises the step, which shrinks the margin over its sidelobes, and a weak burst
found under a raised step looks weaker than later detections.

For a restart the bank takes the channel out of its header at the channel's turn, and checks at that turn that
the channel is still in its header, since the scan read it up to five slots earlier. A channel that has found its
reversal since then is kept: a replacing candidate is then discarded in CAND_MERGED, and a displacing one goes
back to the list. A channel that has been released meanwhile is simply allocated. The new start is an ordinary
allocation at the channel's next turn. Every detection is thus counted once, in CAND_FULL, CAND_EXPIRED or
CAND_MERGED, or by the channel that reports it. The exception is a memory BIST, which clears the refiner's queue
and the list with no count (the channels it abandons count in REPORTS_LOST). The list writes a requeued head back
at its tail when the memory port is free, after the detector's pushes, so a requeue never drops a candidate.

A scan and the pop or requeue after it take six slots, so a candidate is first scanned up to 6N samples after it
reaches the list with N candidates ahead of it (1,440 samples with the list full). A strong candidate behind
many waiting ones can therefore expire before it is scanned.

Two cases from the design review show the rules at work:

- A strong and a weaker burst (R13) on different beams or phases each keep a channel. Detections of two bursts
  within 2 samples and a bin on one beam count as one burst, and the channel follows the stronger detection. With
  every channel held, a new burst displaces the weakest burst still in its header only if it is four times
  stronger. A weaker burst never displaces a stronger one.
- In the crowd scene (NUM_CHANNELS bursts and one more found while every channel is held), the extra burst is
  about as strong as the others, so it cannot displace one. Its candidate goes round the list until its header
  ends and is counted in CAND_EXPIRED, as before.

A code sidelobe of a strong burst more than 2 samples from its peak is a candidate of its own and can take a free
channel. Such a channel sees the burst's reversal, so it often runs a data part and is reported with a failed
CRC, like a channel started on noise (interface note, Reports without a burst).

The channel latches the candidate, PAYLOAD_LEN, HEADER_LEN and SOFT_SHIFT, and starts with its code position half a
sample ahead of the peak (with the fraction), which offsets the bias of replicas fixed to the sample grid, and its
carrier at the refined frequency (see Candidate list and channel bank).

``brx_channel`` runs on the requantized samples of its beam, one sample per slot: a carrier NCO (20-bit phase and
frequency, 7.78 Hz per LSB, 4,096 LSBs per bin), a rotation of the sample by the NCO phase in eight sectors with
(cos, sin) taken as (2, 1), a code NCO giving prompt, early and late chips half a chip apart, and complex
correlators. Each correlator accumulates within one cycle with its feedback. Chips come from the channel's own code
bank through the bank's shared chip look-up. Channel c is served by the shared loop filter in slot cycle c + 1 (its
turn), and applies the answer three cycles later. One adder in each channel adds, in turn, the loop steps, the
rotation terms, the carrier phase and the code position.

- Over each 32-chip segment the channel sums early, prompt and late. ``brx_loop_filter``, shared by all channels
  in turn, runs the two loops. The code loop forms E - L coherently, with the signs of the previous prompt's
  components, and acts only when abs(E - L) exceeds abs(P_i) + abs(P_q) (all normalized). It steps the code
  position by the sign times 2^(7 - shift) / 16 sample at the segment's dot-product job, turned round when that
  dot product is negative, because the prompt flips in the inverted period. The frequency loop steps the frequency
  word by cross x sign(dot) x 64 >> shift, from prompt segment sums normalized to 5 bits, from the second segment
  until the data part begins. The carrier phase stops advancing in the data part, so successive
  symbols never straddle a sector step.
- At the end of the first segment of each period during the header the loop filter forms the dot product of the
  prompt sums of the last segment before and the first segment after the period boundary. A negative product
  marks the inverted period, if it falls within (HEADER_LEN - 2) x 256 + 192 samples of the channel's own
  detection; a check after that releases the channel, so a header without a reversal cannot hold it, and counts
  in CAND_EXPIRED, since such a channel started after its header had ended. The data
  begin 128 chips after the reversal. A reversal is confirmed before the data part: the dot products across the
  next three segment boundaries of the inverted period must each be zero or positive, and the first negative one
  releases the channel and counts in CAND_EXPIRED. This stops a channel that started after its burst's reversal
  from taking a random data boundary for it (three random signs still pass about one time in eight). Segment 3 of
  the inverted period covers samples 192 to 243, so its product is formed before the first reference symbol. On its first turn in the data part the channel has its record written, with
  the arrival time 16 x sample - position - 4,096 x HEADER_LEN + 8 in 1/16 sample, and DOPPLER from bits 19:4 of
  the frequency word.
- During the data part the prompt sum of each symbol (2 chips, 4 samples) is shifted right by two and saturated to
  5 bits, P'. The soft symbol is (16 Re(P'_j conj(P'_(j-1)))) >> SOFT_SHIFT, saturated to 4 bits signed (-8 to 7,
  a positive value meaning a coded 0). The prompt sum of the last header symbol is the first reference. One 5 x 5
  multiplier serves all channels, two products on successive turns.

Channel c writes its symbols into slot c mod 8 of u_sym0 (channels 0 to 7) or u_sym1 (channels 8 to 15).
``brx_symbol_buffer`` writes symbol j of a slot into word 32 x slot + j / 16, lane j mod 16 (bits 4 (j mod 16) + 3
down to 4 (j mod 16)), by bit mask, about three slots after the symbol's last sample. Writes take priority over the
decoder's reads, which wait a cycle, so no symbol is lost. When all 2 x (PAYLOAD_LEN + 6) symbols are written the
channel takes a stamp and asks the decoder for service; requests go out in stamp order, the lower channel first
within one slot. It is released, at its next turn, when the decoder has read its slot.

Decoder
~~~~~~~

``brx_decoder`` takes finished channels in the order they finished (the lower number first when together). It has
16 add-compare-select units in ``brx_acs_array`` and takes four cycles per trellis step, with the 64 path metrics in
flip-flops as modulo values, so the add, compare and select close in one cycle with no normalisation. Each step's
64 decision bits go into one word of u_surv (word k for step k). A 248-bit burst has 254 steps. ``brx_traceback``
starts from state 0 at the last step (the tail bits end the code in state 0) and reads the decisions backwards;
the decoded bits are collected in words 252 to 255 of u_surv, so that they can be read out in forward order, and
``brx_crc16`` checks them. The forward pass, traceback and CRC of a 248-bit burst take about 1,600 cycles, well
inside the 4,096 that the specification allows. The channel is released at the end of the forward pass.

The decoder is defined bit-exactly, so that the reference model gives the same bits from the same soft symbols:

- The state after input bit u_t is S_t = (S_(t-1) >> 1) OR (u_t << 5), so bit 5 holds the newest bit. The encoder
  output for u_t from state S is the parity of {u_t, S} (7 bits, u_t as bit 6) masked with 171 (octal) for the
  first symbol and 133 for the second.
- The branch metric is the correlation m = (1 - 2 b_0) s_0 + (1 - 2 b_1) s_1, for expected coded bits b_0, b_1 and
  soft symbols s_0, s_1 in -8 to 7 (a positive symbol means a coded 0). Path metrics are maximised.
- At the start state 0 has metric 0 and every other state -128. The predecessors of state S are
  p_b = ((S << 1) & 63) | b, and the decision bit of S is the b of the winner. p_1 wins only if its sum is strictly
  greater, so a tie takes p_0.
- The hardware adds m + abs(s_0) + abs(s_1) in place of m. Every metric moves by the same amount in a step, so every
  decision stays the same, and every metric is even. The metrics are held as 8-bit values (the sum halved) and
  compared modulo 256: the spread of the metrics stays below 208 and two compared sums differ by at most 240, so
  the modulo comparison equals the exact one. Before each burst six steps with zero symbols bring every metric to
  one value, and state 0 then gets 128 more, which is the start condition above.
- Traceback starts from state 0 after the last tail step, and the decoded bit of step t is bit 5 of S_t.

Host link
~~~~~~~~~

``brx_host_rx`` (host_clk) takes bytes from the ``hi_`` link into an 8-entry byte FIFO towards core_clk.
``brx_packet_parser`` checks the frame and acts on WRITE, READ and BIST packets. ``brx_config`` holds the registers
and counters, with shadow copies of the settings that change at an integration boundary. ``brx_report_builder``
writes whole reports into ``brx_report_fifo``, which is u_rfifo with 9-bit Gray pointers: port A writes on
core_clk and port B reads on the switched clock. A report takes at most 11 words (43 bytes). Each word holds four
report bytes, the first in bits 31:24, and the last word of a report is padded with zeros. The builder writes a
report only when 11 words are free, and writes it byte by byte through the bit mask, so it needs no word register.
The pointers never let port B read the word that port A is writing. The channel record is read as soon as the
decoder offers its result. A released channel cannot overwrite its record sooner, because finding a header end
takes at least one 32-chip segment (1,088 cycles) after allocation, against at most about 300 cycles of traceback. ``brx_host_tx`` reads the words, sends the bytes of each report (it reads LEN from the first word and
skips the padding) and drives ``ho_valid`` and ``ho_data`` from flip-flops.

A reset of either domain returns the deserializer, parser and serializer to idle and empties both FIFOs. The host
side (hi_ready, the report FIFO's read side and ``brx_host_tx``) takes host_rst_n asynchronously. The core side
takes it only through ``u_link_up_sync``, a two-stage synchronizer of the pin as data that the core reset clears.
Its output is ``link_up`` for the report builder and the byte FIFO's flush, and ``link_rst_n`` for the report FIFO's
write side, so every core register sees the host reset change on a core_clk edge. The decoder's result handshake and the builder's start are decided from registers alone, so both sides take
the same decision when a host reset arrives. The parser's reset is ``link_rst_n`` registered once more and held off
while the parser applies a WRITE, so that a WRITE whose CHECK was taken is applied whole.

The byte FIFO's pointers and both of its pointer synchronizers are cleared by the core reset alone, which clears
both sides together. A host reset leaves the write pointer where it is, because hi_ready falls at the pin and no
byte is pushed until it rises again. While ``link_up`` is low, the core side flushes the FIFO: its read pointer is
loaded from the synchronized write pointer in every cycle and ``byte_valid`` is held low. The core side therefore
never sees the write pointer jump, and the parser can only take bytes that the host offered. Bytes pushed before
the pin fell reach the core side within three core_clk cycles, well inside the 26 or more cycles of a 200 ns
reset, so they are flushed too. The write pointer is held in Gray code alone, and a free entry takes every byte
offered whether or not it is pushed, so a push cut by the fall of hi_ready either moves the pointer over the byte
that the host offered or leaves it in place. Bytes that entered the byte FIFO before the host reset can still be
parsed until ``link_up`` falls, so a packet whose CHECK had arrived may act.

The report FIFO's write side is reset by ``link_rst_n`` on a core_clk edge while its read side, the host side, is
already in reset, so the host side never reads a jumped write pointer. The read pointer that jumps to 0 at the pin
passes two more registers on its way to ``wr_free``, and ``link_rst_n`` clears them first.

The builder takes a READ (``status_ack``) when it forms the last register byte of the STATUS report, so no byte
behind the READ can change a register before its byte is formed. Register ADDR + k is read 4 + k cycles after the
report starts, and SAMPLE_NUMBER is taken at the start.

The report builder keeps a pending NOTICE for each reset until it is written. The host reset's cause is held in
``host_cause``, which ``u_notice_reset_sync`` sets and the core reset leaves alone, so a host reset during a core
reset still gives bit 1. The builder reads it through a two-stage synchronizer, clears it from a register once the
NOTICE is written, and masks it until the synchronizer shows the clear. A core reset in the cycle of that clear
can drop it, and bit 1 is then sent again, because the NOTICE that carried it is lost with the report FIFO.

Memories
--------

All nine memories are kit macros behind wrappers. A_DLY and B_DLY are tied to 1. Every DOUT is captured in a
flip-flop placed at the macro's pins in the cycle after the read, because the read takes 5.2 to 5.5 ns of the
7.2 ns period at the slow corner. No access is made on a port in the cycle before or after its BIST enable
changes.

======== ================================== ========== ================================================
instance macro                              wrapper    use
======== ================================== ========== ================================================
u_ring0  RM_IHPSG13_1P_256x64_c2_bm_bist    1p256x64   beam 0 ring, four 16-bit samples a word
u_ring1  RM_IHPSG13_1P_256x64_c2_bm_bist    1p256x64   beam 1 ring
u_nc0    RM_IHPSG13_1P_256x64_c2_bm_bist    1p256x64   beam 0 non-coherent sums, four 16-bit bins a word
u_nc1    RM_IHPSG13_1P_256x64_c2_bm_bist    1p256x64   beam 1 non-coherent sums
u_cand   RM_IHPSG13_1P_256x48_c2_bm_bist    1p256x48   channel records and candidate queue
u_sym0   RM_IHPSG13_1P_256x64_c2_bm_bist    1p256x64   soft symbols of channels 0 to 7
u_sym1   RM_IHPSG13_1P_256x64_c2_bm_bist    1p256x64   soft symbols of channels 8 to 15
u_surv   RM_IHPSG13_1P_256x64_c2_bm_bist    1p256x64   survivor decisions and decoded bits
u_rfifo  RM_IHPSG13_2P_256x32_c2_bm_bist    2p256x32   report FIFO, core_clk to host_clk
======== ================================== ========== ================================================

Each wrapper ``brx_sram_*`` holds one macro instance named ``u_macro``, with the functional port (clock, enable,
write, read, address, data, bit mask, read data) and the BIST port (enable, memory enable, write, read, address,
data, bit mask), the BIST clock tied to the functional clock.

Clocks, resets and modes
------------------------

============ ======================= ============= ====================================================
clock        source                  period        domain
============ ======================= ============= ====================================================
core_clk     pad                     7.2087 ns     everything but the two below
smp_clk      pad, forwarded          122.549 ns    sample capture, write side of the sample FIFO
host_clk     pad                     20 ns         link serializer and deserializer, write side of the
                                                   byte FIFO, read side of u_rfifo
============ ======================= ============= ====================================================

The three clocks are asynchronous. The crossings are the sample FIFO (Gray pointers, data words held until read),
the byte FIFO (host_clk to core_clk, Gray pointers), the report FIFO (core_clk to host_clk, 9-bit Gray pointers),
the BIST quiesce handshake, and reset and status synchronizers (``brx_sync``, two stages). The SDC bounds each
crossing with set_max_delay and a hold false path.

``brx_reset_sync`` asserts its output asynchronously and releases it after two edges of its clock. There are five:
the core reset (core_rst_n), the core datapath reset (core reset or the clear after BIST), the host reset
(host_rst_n, or the core reset seen through a synchronizer), the host reset alone on core_clk, which sets the
NOTICE cause, and the reset of the
host_clk leg of the port-B clock switch, which follows the core reset alone so that a host reset during BIST cannot
turn both legs on. The sample domain
uses core_rst_n registered once on smp_clk. The core side of the host link follows ``u_link_up_sync``, a
``brx_sync`` of host_rst_n that the core reset clears, which changes on a core_clk edge. It resets the report FIFO's
write side through ``link_rst_n`` and flushes the byte FIFO through ``link_up``. In test mode the reset synchronizers pass their reset input straight through, and ``link_rst_n`` and the
parser's reset follow core_rst_n and host_rst_n.

Minimum reset lengths are set by the slowest clock that must see them. core_rst_n must be low for 1 us, which is
eight smp_clk periods, 50 host_clk cycles and 139 core_clk cycles, enough for every synchronizer and for the host
side to flush. host_rst_n must be low for 200 ns, ten host_clk cycles. The core side sees each edge two to three
core cycles late (the parser one more, or after the WRITE it is applying, at most 17 cycles), so it stays in reset
for at least 10 of the 27 core cycles, and it is released at most 29 ns after the pin, while hi_ready rises no
earlier than the third host_clk edge after it (40 ns).

======= ==================================== ==================================================================
mode    clocks                               held by case analysis
======= ==================================== ==================================================================
func    all three as above                   test_mode 0, scan_en 0, BIST enable 0, port-B switch on host_clk
shift   core_clk at 50 ns in every domain    test_mode 1, scan_en 1
capture core_clk at 50 ns in every domain    test_mode 1, scan_en 0
bist    as func                              test_mode 0, scan_en 0, BIST enable 1, port-B switch on core_clk
======= ==================================== ==================================================================

In scan capture every domain runs on core_clk, so paths that func and bist treat as crossings become ordinary
paths of one clock. The capture mode times them for setup and hold at both corners, without the crossing
exceptions.

``brx_clock_mux`` selects core_clk for the sample and host domains when test_mode is 1. The same module, with its
glitch-free switch, gives port B of u_rfifo and its capture register host_clk in function and core_clk in BIST, on
B_CLK and B_BIST_CLK alike, because the macro's Liberty times B_DOUT from B_CLK only.

Test
----

Every flip-flop of the design is scanned, in eight chains balanced to within one flip-flop and stitched by placement, with scan
inputs on hi_data[7:0] and outputs on ho_data[7:0] through the test-mode multiplexers. A lockup latch joins two
parts of a chain on different clock trees. No chain ends on a synchronizer's first stage. The spare flip-flops
for metal-only changes stay out of the chains, with every input tied and the clock low. ``brx_clock_gate`` wraps
sg13g2_slgcp_1 with its scan enable on scan_en, and gates every register bank that loads once per sample or per
symbol.

``brx_mbist`` tests the nine macros in three groups, {u_ring0, u_ring1, u_nc0}, {u_nc1, u_cand, u_sym0} and
{u_sym1, u_surv, u_rfifo}, with March C- (10 operations a word) over the BIST ports at core_clk, port B of u_rfifo
through the clock switch. Keeping three macros active at a time holds the macro power near that of the sustained
run. The quiesce handshake, the clear and the result are described in the interface note (Memory BIST).

Cell budget
-----------

The figures are logic cells at the first synthesis, buffers and ties aside.

================================================ =========
unit                                             budget
================================================ =========
input, both beams                                1,500
search, per beam                                 3,000
detector, refiner and candidate list             1,500
decoder                                          3,000
host link, configuration and status              2,000
memory BIST, clock gates, muxes, synchronizers   1,500
one channel                                      1,000
loop filter and channel bank                     1,000
total at 16 channels                             about 32,500
================================================ =========

NUM_CHANNELS is set from the first synthesis to the value between 8 and 16 that comes nearest 32,000 cells.

Unit interfaces
---------------

The units meet at the signals below, all in the core clock domain unless stated. A valid/ready pair moves one item
in each cycle in which both are high. Widths are in bits.

Memories
~~~~~~~~

``brx_core`` instantiates the nine wrappers under the names u_ring0 to u_rfifo, and each unit that uses a memory has
a functional memory port named ``ram_*`` (men, wen, ren, addr, din, bm, rdata). A read presented in cycle c
(sampled at the edge that ends it) gives ``rdata`` in cycle c + 2, held until the next read. ``brx_mbist`` drives
the BIST ports directly in ``brx_core``. While BIST runs the datapath is held in reset, so no unit makes a
functional access.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``brx_config`` drives the settings as applied (shadowed values already switched at the integration boundary):

====================== ===== =====================================================================
signal                 width meaning
====================== ===== =====================================================================
code_bank0, code_bank1 128   the two code banks, chip k in bit k, 1 meaning -1
active_bank            1     bank that the search uses
cfg_threshold          8     unsigned 4.4
cfg_integ_len          3     1 to 4
cfg_header_len         4     INTEG_LEN + 3 to 15
cfg_search_en          2     bit b enables detection on beam b
cfg_payload_len        8     24 to 248
cfg_soft_shift         3
cfg_agc_hold           1
cfg_agc_step           5
cfg_dll_shift          4
cfg_fll_shift          4
====================== ===== =====================================================================

The search of beam 0 gives ``integ_boundary``, a one-cycle pulse in the slot where an integration starts
(slot_cycle 0), at which the shadowed settings and a committed code take effect. The refiner takes it with
``cfg_integ_len`` and ``sample_number`` for the integration length of each candidate. ``bank_in_use[1:0]`` comes from
the candidate list and the channel bank (ORed in brx_core), and holds off a code commit.

Status and events into ``brx_config``: ``agc_step_b0`` (5), ``sample_number`` (28), ``channels_busy`` (5), and
one-cycle event pulses ``ev_cand_full``, ``ev_cand_expired``, ``ev_cand_merged``, ``ev_burst``, ``ev_pkt_error``,
``ev_cfg_refused``, ``ev_report_lost``, plus ``ev_overrun`` with ``lost_samples`` (4), the number lost at that
event.

Candidate list and channel bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ===== ========= ================================================================
signal                     width from      meaning
========================== ===== ========= ================================================================
cand_valid                 1     list      a candidate is at the head of the queue
cand_data                  48    list      the head candidate word
cand_pop                   1     bank      take the head (one cycle); cand_valid may fall for a few cycles
rec_wr_valid, rec_wr_ready 1     bank      write a channel record
rec_wr_channel             4     bank
rec_wr_data                48    bank      {arrival[31:0], doppler[15:0]}
rec_rd_valid, rec_rd_ready 1     builder   read a channel record
rec_rd_channel             4     builder
rec_rd_data_valid          1     list      one cycle, record in rec_rd_data, in request order
rec_rd_data                48    list
alloc_hold                 1     mbist     stop allocating channels
========================== ===== ========= ================================================================

The bank decides expiry and merging against ``sample_number`` and its channels when it pops a candidate, and gives
the event pulses. A candidate found at peak sample n with code phase p = n mod 256 means that a code period of the
burst started at sample n - 255, so chip 0 of the next period starts at phase p + 1/2 + pfrac / 16 (positive
means later). The channel allocated at turn s starts with its code position at 16 (s - p) + 16 - pfrac sixteenths
at the first sample after the turn, half a sample ahead. Its carrier starts at the frequency word
4,096 x bin_signed + 256 x bfrac, with bin_signed = 0, 1 and -1 for bins 0, 1 and 3. In bin 2, bin_signed is 2 when
the side bit is 0 (+63.75 kHz, bfrac 0 or negative) and -2 when it is 1 (-63.75 kHz, bfrac 0 or positive).

The list and the bank exchange two more signals:

========================== ===== ========= ================================================================
signal                     width from      meaning
========================== ===== ========= ================================================================
cand_requeue               1     bank      the head goes back to the tail of the queue (one cycle)
ev_cand_displaced          1     bank      a channel's detection was displaced (one cycle), counted with
                                           ev_cand_full
========================== ===== ========= ================================================================

The list keeps the number of queued candidates of each code bank for ``bank_in_use``, since a requeue changes the
order of the queue.

Channel bank and decoder
~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ===== ========= ===========================================================
signal                          width from      meaning
=============================== ===== ========= ===========================================================
dec_req_valid, dec_req_ready    1     bank      a finished channel asks for decoding
dec_req_channel                 4     bank
dec_req_len                     8     bank      its latched PAYLOAD_LEN
dec_req_info                    10    bank      {beam, bank, peak[7:0]} for the report
sym_rd_valid, sym_rd_ready      1     decoder   read one symbol-buffer word
sym_rd_channel                  4     decoder
sym_rd_word                     5     decoder   word within the channel's slot
sym_rd_data_valid               1     buffer    one cycle, in request order
sym_rd_data                     64    buffer    16 soft symbols, symbol 16w + i in bits 4i + 3 to 4i
dec_release                     1     decoder   one cycle: the channel in dec_release_channel is free
dec_release_channel             4     decoder
=============================== ===== ========= ===========================================================

Decoder and report builder
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ===== ========= ===========================================================
signal                          width from      meaning
=============================== ===== ========= ===========================================================
res_valid, res_ready            1     decoder   a decoded burst; the fields below hold until the last byte
res_channel                     4     decoder
res_len                         8     decoder   PAYLOAD_LEN of the burst
res_info                        10    decoder   dec_req_info passed on
res_crc_ok                      1     decoder
res_byte_valid, res_byte_ready  1     decoder   the (res_len - 16) / 8 data bytes in order, after res_ready
res_byte                        8     decoder
=============================== ===== ========= ===========================================================

The decoder is free for the next burst after the last data byte has moved. ``res_ready`` is formed from registers
alone (the builder's state, ``link_up``, ``wr_free``, the pending flags and the decoder's state), so the decoder and
the builder take the handshake at the same edge.

Test and resets
~~~~~~~~~~~~~~~

``brx_core`` makes ``rst_n`` (core reset), ``dp_rst_n`` (datapath reset: core reset, or held by ``brx_mbist`` from
just before BIST until the clear after it), ``host_rst_n`` in the host domain, ``link_rst_n`` and ``link_up`` (the
host reset through a two-stage synchronizer, changing on core_clk edges) for the core side of the link, and
``notice_rst_n`` (the host reset alone, asserted asynchronously) for the NOTICE cause. The sample capture, sample
FIFO and sample number use ``rst_n`` only, so the count runs through BIST. Every unit receives ``test_mode`` and
``scan_en`` where it has a clock gate or a clock mux.

Pads
----

The die carries 71 pad sites: 51 signal pads, five VDD and five VSS pads for the core, three IOVDD and IOVSS pairs,
and four reserved analog pads (sg13g2_IOPadAnalog) left unconnected in the core, next to the southwest corner, for
the process and temperature monitor. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, whose delay into
the board is 4.3 ns at 10 pF against 8.7 ns for the 4 mA pad, which would leave too little of the host link's
8 ns output budget. West and east sides are listed from south to north, north and south sides from west to east.

===== ============================================================================================================
side  order
===== ============================================================================================================
west  reserved, reserved, VSS, VDD, b0_i[0:5], IOVDD, IOVSS, b0_q[0:5]
north b1_i[0:2], VDD, b1_i[3:5], smp_clk, core_clk, host_clk, core_rst_n, b1_q[0:2], VSS, b1_q[3:5]
east  hi_valid, hi_ready, VDD, hi_data[0:7], VSS, IOVDD, IOVSS, VDD, host_rst_n, test_mode, scan_en
south reserved, reserved, VDD, VSS, ho_valid, ho_ready, ho_data[0:3], IOVDD, IOVSS, ho_data[4:6], VSS, ho_data[7]
===== ============================================================================================================

The clocks sit mid-north, above the middle of the core, so that their trees start central. The core supply pads
are spread along every side, with a VDD and a VSS pad just past the reserved pads on the west and south sides,
because the keep-out leaves the southwest corner without a grid. Pads are spread evenly between the corner cells
of each side (about 116 um apart, 122 um on the south side) and snapped to the 1 um filler grid.

Floorplan
---------

The die is square. The core side is derived from the placed area at a core utilization of 52%, counted as standard
cells and macros over the core less the keep-out. Around the core each side takes 380 um: the seal ring, the
70 um bond pad and the 180 um I/O cell, and 60 um for the core ring. The south row needs a core at least 1,870 um
wide (300 um keep-out, 40 um halo, u_surv at 784 um, 40 um halo, u_rfifo at 703 um).

The outline is frozen with the RTL. The placement on the 1,960 um trial core holds 1,799,833 um2 of standard cells
and macros, which at 52% of the core less the keep-out needs a core of sqrt(1,799,833 / 0.52 + 300^2) = 1,884.5 um.
The frozen outline is a core of 1,885 x 1,885 um and a die of 2,645 x 2,645 um, with the core box from 380 um to
2,265 um on both axes.

========= ============ ============================================================================================
macro     orientation  place
========= ============ ============================================================================================
u_nc0     MX           west edge, above the keep-out and its halo; pins north into the beam-0 band
u_ring0   R0           west edge, 400 um above u_nc0; pins south into the beam-0 band
u_cand    MX           back to back with u_ring0; pins north towards the detector
u_ring1   R0           northwest corner; pins south into the beam-1 input logic
u_nc1     R0           northeast corner; pins south into the beam-1 filter
u_sym0    MX           east edge; pins north into the symbol-write logic
u_sym1    R0           east edge, above u_sym0 with the symbol-write band between them
u_surv    MX           south edge, east of the keep-out; pins north into the decoder
u_rfifo   MX           southeast corner; pins north into the host link
========= ============ ============================================================================================

Macros are found by master and instance name, never placed by fixed coordinates: each position is derived from the
core box, the macro sizes, the 40 um halos and the bands. The beam-0 band between u_nc0 and u_ring0 is 400 um tall
and open to the east, so that the filter's adder trees route on Metal2 to Metal4 inside it. Soft placement
blockages fill gaps between macros narrower than 200 um. The 300 x 300 um keep-out at the southwest corner of the
core has no rows, a hard placement blockage, and routing obstructions on every metal and via layer.

Signals route on Metal2 to Metal5 (Metal1 carries the rails). The power grid uses Metal5 over the SRAMs only, and
TopMetal1 and TopMetal2.

Power grid
----------

- A core ring of VDD (outer) and VSS (inner), 20 um wide at 5 um spacing and 6 um from the core, on TopMetal1 on
  the west and east sides and TopMetal2 on the north and south. The kit's recommended rule TM2.bR wants 5 um
  beside a TopMetal2 line wider than 5 um over a run of more than 50 um.
- Straps of TopMetal1 (vertical) and TopMetal2 (horizontal), 5 um wide at an 80 um pitch, stopping at the keep-out.
  At 100 um the Metal1 rails carried 78% of their DC limit between straps in the sustained run.
- Metal1 rails on every row, joined to TopMetal1 by via stacks.
- Metal5 straps only over the SRAMs, 4 um wide at a 20 um pitch, crossing their Metal4 supply pins (VDD!,
  VDDARRAY!, VSS!) and joined to TopMetal1.
- One strap from each of the ten core supply pads to its ring, drawn as parallel lines of at most 28 um, 5 um
  apart, since the kit wants a slit in any Metal5 or top-metal line over 30 um wide. VDD links run on TopMetal2,
  VSS links on Metal5 (west and east) or TopMetal1 (north and south). They are drawn after the ring, because the grid generator
  cuts its ring around shapes that already exist, and a second pass adds their vias. That pass also takes the
  supply pins of the I/O cells and bond pads as its shapes, so every via it puts outside the ring's outer edge is
  removed: over a pad it would overlap the pad's own TopVia1 and TopVia2 cuts on a grid of its own and break the
  kit's cut width and space rules. The pads join their rails inside, and each strap lands on a pad pin of its own
  layer.

The limit is 24 mV per rail at 1.25 times the sustained run's power, fed from the real pad positions. The sign-off
command judges the drop at the run's own power, so its limit is 24 mV / 1.25 / 1.2 V = 1.6%. Our own script scales
the current by 1.25, writes the IR and current-density maps, and holds rings, straps, vias and pad connections to
70% of the technology LEF's DC current limits. It analyses the BIST run the same way, since BIST draws more macro
power than the sustained run.

Timing budgets
--------------

The target is 7.2087 ns at the slow corner (1.08 V, 125 C) with 5% derates early and late on cells and nets,
200 ps setup and 50 ps hold uncertainty, and hold at the fast corner too. Three loops close in one cycle with their
feedback and are not pipelined: the add-compare-select with its modulo metrics, the correlator accumulators, and
the NCO phase accumulators. No multicycle or false path inside a clock is used.

Each SRAM read is budgeted from the macro's own slow Liberty, at clock slews of 10 to 200 ps and loads up to
64 fF:

======================= ================ ============================================================
macro                   clock to DOUT    left for wire, skew and setup after 5% derate and uncertainty
======================= ================ ============================================================
1P 256x64               5.15 to 5.30 ns  about 1.4 ns
1P 256x48 (u_cand)      5.26 to 5.42 ns  about 1.3 ns
2P 256x32 (u_rfifo)     5.25 to 5.42 ns  about 1.3 ns
======================= ================ ============================================================

So every DOUT goes straight into the wrapper's capture register, which is placed at the macro's pins, and the
clock slew at the macros is kept low.

Clock pins are held to 150 ps of transition at the typical corner. The SDC of every mode states the same bar at
the slow corner, as a clock-path transition limit of 0.23 ns on every clock. That is 150 ps times 1.54, the lowest
ratio of slow to typical output transition in the tables of the clock buffers, the clock gate and the test clock
multiplexer, taken at loads above a tenth of each table's range. On long clock wires the ratio falls to 1.18 to
1.40, so a pin within 0.23 ns at slow is not always within 150 ps at typical, and both bars are checked. The limit binds every pin of the clock network, from the clock pads' core-side outputs to the
register and macro clock pins.

The port budgets are the specification's: sample inputs 5 to 60 ns after smp_clk at the pin, host inputs 2 to 9 ns
and host outputs 0 to 8 ns about host_clk at the pin. The board is taken as a 5 pF load on each output and a
0.5 ns transition on each input. Each clock crossing is bounded to one core_clk period with set_max_delay
-ignore_clock_latency and has a hold false path. core_rst_n is bounded to 60 ns plus one core_clk period into the
core_clk and host_clk reset synchronizers, and host_rst_n to one core_clk period.

Clock tree and power
--------------------

Release 1.1 draws 104.85 mW in sign-off's sustained run at the typical corner. 32.96 mW of that is the kit's
model of the four reserved pads, whose pins have no net, so the core's share is 71.9 mW (record "Power as it is:
release 1.1"). The clock network takes 34.5 mW of the core's share, and the tree builder's own buffers take
30.0 mW of it: left to its defaults, the tool chose sg13g2_buf_16 for every level, built 2,853 buffers for about
9,900 sinks, ran binary trunks 14 levels deep with a repeater every 100 um, and balanced branches with 693 dummy
loads. Release 1.2 keeps the function and every target of release 1.1 and brings the core's share to 57.5 mW or
less, 20% below release 1.1.

The tree is planned as follows:

- Leaves: sinks in clusters of at most 8 (the Liberty fanout limit) and at most 100 um across, each driven by a
  sg13g2_buf_4. At 50 um the clusters held four sinks on average.
- Trunk: sg13g2_buf_8, from the root down to the last branch, with a repeater every 200 um of wire. Each
  SRAM's clock pins get a sg13g2_buf_8 of their own beside the leaf of the macro's capture registers.
- Strong buffers: where the slew repair hangs a long net on a buffer beside its driver, that buffer is a
  sg13g2_buf_16 at the clock pads and the test clock multiplexers, and a sg13g2_buf_8 at a clock gate, whose weak
  output would slow down on a larger input.
- No dummy loads.
- Crossings: a clock net whose route must go round the end of a macro row (the macros block Metal1 to Metal4, and
  Metal5 runs east to west) needs a repeater, since no single driver carries such a detour: 1,500 um of Metal4
  and Metal5 slews 0.28 ns at slow even behind a buf_16. The third ECO round puts one half-way along each clock
  net that routing took further than 400 um. Repeaters at the rows' ends in the tree stage were tried and not
  taken, because they added 0.2 to 0.7 ns of skew (record "Clock tree and added cells for release 1.2").
- Slew: every clock net is repaired to 0.18 ns at slow on placement parasitics, as before, against the 0.23 ns
  clock-path limit at slow and the 150 ps bar at the clock pins at typical. A leaf net whose sinks span more than
  250 um is split, since a buf_4 leaf with four sinks on 600 um of wire slews 189 ps at typical.
- Skew: the tree builder does not balance gated branches against ungated ones. The matched filters' line trees
  (1,530 sinks each behind one gate) arrive up to 0.97 ns after the shortest branches at typical and 1.38 ns at
  slow in the tree trial (release 1.1: 1.27 ns at slow), and hold repair covers that, in function and in scan
  test.

The cells that the flow adds are reduced at their causes:

- Ties: one tie for each tied pin gave 4,282 ties. Pins within 40 um (half perimeter) share a tie, up to 8 pins.
- Spare cells for metal-only changes: a group in each 240 um square that has room, with a NAND2, a NOR2, two
  inverters, a MUX2, a buf_2 and a scan flip-flop with reset. Inputs are tied, outputs open, the flip-flop's clock
  low, and the groups stay out of the scan chains. They count in utilization, not in the logic cells.
- Decap: before detailed routing, in the 40 um tiles whose static drop in the flow's own analysis of the VDD
  grid, fed at the pads, is within 60% of the worst, to half of their free row area. The drop limits are static,
  so decap serves the supply's dynamic droop, which no check measures, and it must leave the static drop as it
  was. The decap is locked through the ECO rounds, so each new or resized cell of a round takes the place of the
  nearest decap cells within 20 um before legalization. Without that room the legalizer moved a round's cells up
  to 211 um beside the channel bank, and a useful-skew buffer's delay grew with its wire.
- Antennas: the SRAM abstracts leave out the macro's own metal on each input pin, which is worth a ratio of about
  55 against the limit of 200, so the flow's antenna check cannot see those nets. A diode goes beside every SRAM
  address and control input whose net spans more than 100 um, before global routing.

The sign-off configuration holds the core's share with a goal: sign-off's power less its pad group, at most
57.4 mW. The pad group holds the signal pads' 0.12 mW too, so the goal is that much tighter than the target.

Each change is judged on a trial before it goes into a full pass. The tree first at placement parasitics
(buffers, depth, skew, the power of the clock group), then each full pass through sign-off's extraction of the
routed base and sign-off's power, against release 1.1 (record "Clock tree and added cells for release 1.2").

RTL freeze
----------

We froze the RTL and the outline together, at the commit that clears the carrier phase when a channel starts
(NUM_CHANNELS = 10, core 1,885 x 1,885 um, die 2,645 x 2,645 um). The changes before it came from the two full
passes: the report check byte and the host read pop for timing, the packed parser shift register for the RTL
comparison, and the carrier phase for results that no longer depend on a channel's earlier contents. Any later
RTL change needs a reason from a report, a review or a failing test, and is recorded in runs/.

Changes after the freeze, each with its reason:

- ``brx_channel`` clears its chip history when it starts. Reason: the synthesized netlist failed the workload
  run from all ones and from one random start (nine channels busy of ten), because the first samples of a
  burst used chips left from power-up or from the channel's previous burst.
- ``brx_report_builder`` writes u_rfifo through a byte register, and the next report also waits for that
  register to empty. Reason: sign-off's worst setup path of the third pass (-1.36 ns), from the byte index
  through the byte multiplexer and the long wires to the macro.
- ``brx_channel`` registers the compare of its stamp with the bank's head from the next values of both.
  Reason: the third pass's second setup path (-1.00 ns), from the head through every channel's kind into the
  bank's read word. The register equals the compare in every cycle.
- ``brx_sample_fifo`` flags the first sample of a code period in the sample number's own register stage.
  Reason: the third pass's integration boundary path (-0.88 ns) through the sample number's fan-out into the
  shadow clock gate. The flag equals ``sample_number[7:0] == 0`` in every cycle.

- ``brx_channel_bank`` decodes the record take from the turn word ahead of its register. Reason: the fourth
  pass's worst setup path (-0.489 ns), from the bank's word through record_free into every channel's kind and
  back. The register equals the old decode of the word in every cycle. A first try (fifth pass) failed at global
  route for a cause in the flow, and the change was judged again on the sixth pass.
- ``brx_channel_bank`` registers the candidate's part of the start position (the phase and fraction terms), so
  that only the add of the sample number remains before the broadcast to the channels. Reason: the fourth pass's
  second setup path (-0.377 ns), from the head candidate's phase into every channel's position register. The head
  candidate changes only while cand_valid is low, and a channel starts at least five slots after it rises, so the
  register holds the same value as the old sum whenever a start uses it.
- ``brx_clock_mux`` uses the kit's double-strength multiplexer for the test clock selection. Reason: in the fourth
  pass the single-strength cell drove the host clock tree's root with a 0.76 ns edge at slow, which made the
  scan-test hold of the tester's inputs drift by 0.6 ns after the hold stage.
- ``brx_channel`` no longer takes the decoder request or the record slot into its kind. A finished channel at the
  head of the done queue, and a channel with its record pending, show REPORT with the fields of both outcomes in
  a read word widened from 50 to 66 bits, and ``brx_channel_bank`` settles the kind after its word register from
  the request and the slot as they stood at the turn. The channel also decodes its kind from a one-hot copy of
  its step. Reason: five of the sixth pass's six failing setup endpoints (-0.223 to -0.055 ns), the bank's read
  word and record take, at the end of paths from the step, the decoder request and the record slot through
  every channel's kind and the turn multiplexer. The settled kind, the take and the request equal the old ones
  in every cycle, and the bench gives the same report lines.
- ``brx_channel`` qualifies the loop filter's frequency and dot-product results a cycle ahead, from the filter's
  next flags and its own cycle count, in a register of its own. Reason: with the read word fixed, the first
  trial of the seventh pass left its worst setup paths after the clock tree (-0.40 ns) from the filter's result
  flag through every channel's adder into the frequency and carrier phase registers (the sixth pass read
  -0.104 ns on the same path). The register equals the old product in every cycle, because the cycle count
  reaches 3 only from 2 without a turn, and the bench gives the same report lines.

- ``brx_sram_1p256x64`` and ``brx_sram_1p256x48`` clock their read-data register through a clock gate that the
  registered read strobe enables, with the scan enable forcing it on. Reason: release 1.1's sign-off power
  (record "Power as it is: release 1.1"): a flip-flop on an ungated tree drew 5.8 uW against 0.75 uW on a gated
  one, and the 496 read-data registers of the eight single-port wrappers were clocked every cycle while their
  macros read on 0.09% (u_cand) to 5.9% (u_nc0, u_nc1) of the sustained run's cycles. The register loads on the
  same cycles as before, so it holds the same value in every cycle.

- ``brx_refiner`` takes the side of a bin-2 peak from the rotation between the half-segment sums of its ring
  correlation, and the candidate word carries the side in bit 19. ``brx_channel_bank`` starts a bin-2 channel at
  -2 bins on the -63.75 kHz side. Reason: lone bursts from -63.5 to -48.5 kHz were lost (HEADER_LEN 6, INTEG_LEN
  2, THRESHOLD 0xFF, 12 LSB over noise of 5 LSB). A burst at -54 kHz was found in bin 2 with bin 3 the stronger
  neighbour, its channel started at +63.75 kHz plus the fraction, found no reversal and was counted in
  CAND_EXPIRED, because the bank started bin 2 at +2 bins whatever the side. Near the edge the sign of P+ - P-
  alone was wrong for about half the detections. The bench run doppler_edge fails before the change and passes
  after it.
- ``brx_channel_bank`` scans the head candidate whether or not a channel is free, restarts a channel still in its
  header from a stronger detection of its burst once that detection is 96 samples old, discards a candidate that
  matches two channels, displaces the weakest channel still in its header for a candidate four times as strong,
  and sends a candidate that can do neither back to the tail of the list. ``brx_candidate_list`` writes such a
  candidate back at its tail, counts the queued candidates of each bank and counts displaced detections in
  CAND_FULL. ``brx_channel`` can be taken out of its header at its turn, and shows its header state and detection
  peak to the bank. ``brx_core`` connects the two new signals, and the integration boundary, INTEG_LEN and sample
  number to the refiner. Reason: lone bursts were lost to their own weaker detections, with register reset values
  but PAYLOAD_LEN 24. At 24 LSB over noise of 4 LSB, the code sidelobes of the burst's first integration took all
  ten channels and further sidelobe candidates waited ahead of the burst's own until its header had ended. At
  +60.6 kHz the first detection, a sidelobe in bin 3 two samples from the peak, took the channel and the
  detections at the peak were merged into it. At 12 LSB over 5 LSB the first detection, two samples from the peak
  in the burst's partial first period, did the same. The bench scenes lone_sidelobe, lone_neighbour and lone_partial
  fail before the change and pass after it. The wait before a restart keeps a channel that is about to find its
  reversal: a weak burst (8 LSB over noise of 5 LSB, INTEG_LEN 2) whose stronger detection came in the period just
  before the inverted period restarted its channel just after the reversal's boundary and was lost. A candidate
  that matched the channels of two bursts restarted the first one found, which could take one burst's channel for
  the other.
- ``brx_refiner`` puts the integration length of each detection in bits 18:17 of the candidate word, leaving 17
  bits of time, and ``brx_channel_bank`` applies the PEAK factors only between detections of the same integration
  length. Reason: PEAK grows with INTEG_LEN, so after INTEG_LEN was raised from 1 to 4 while every channel was
  held, a noise detection just over the threshold could displace a weak burst found just over the threshold
  before the change.
- ``brx_core`` takes the host reset into the core domain through ``u_link_up_sync``, a ``brx_sync`` of host_rst_n
  that the core reset clears, and drives ``link_up`` and ``link_rst_n`` (core side of both link FIFOs) from it;
  the parser's reset is that copy registered once more and held off while the parser applies a WRITE.
  ``u_link_reset_sync`` is removed, and the host reset alone on core_clk is ``u_notice_reset_sync``. Reason: on the
  old RTL the reset-domain check (``make rdc``) named the core-reset registers that took the host reset's
  asynchronous assertion as data: the builder's busy, kind, length, index and lost, the decoder's state through
  res_ready (from link_up, wr_free, status_req and the NOTICE cause), and brx_config's settings, code banks and
  counters and brx_mbist through the parser's cfg_write, cfg_write_addr, ev_pkt_error and bist_start. A host reset
  while the decoder offered a result and the builder waited for room could let one side take the handshake and
  not the other, and stop every report until a core reset, and a host reset while a WRITE was applied could write
  a wrong byte or address. Zero-delay simulation cannot show the race; the bench scene reset_offer passes before
  and after, and the scene reset_write holds a WRITE whole or not at all across a swept host reset.
- ``brx_report_builder`` reads the host reset's NOTICE cause through a two-stage synchronizer, clears it from a
  register and masks it until the clear is seen. Reason: the same check, through the cause into the choice of the
  next report.
- ``brx_report_builder`` acknowledges a READ when it forms the last register byte of the STATUS report, not when
  the report starts. Reason: a READ of PKT_ERRORS followed by a stray byte on the next host_clk edge was answered
  with PKT_ERRORS 0x01, the count of that byte, because the parser took it while the builder had still to read
  the register. The bench scene read_snapshot fails before the change and passes after it.
- ``brx_host_rx`` keeps the byte FIFO's pointers and pointer synchronizers out of the host reset (the write side
  on the core reset alone as seen on host_clk, the read side on the core reset), and flushes the FIFO while
  ``link_up`` is low by loading the read pointer from the synchronized write pointer, with ``byte_valid`` low. The
  write pointer is held in Gray code alone, and a free entry takes every byte offered. Reason: a review of the host
  reset change found that the host reset cleared the write pointer at once, and the cleared pointer could reach
  the core side's synchronizer one core_clk edge before the pin reached ``u_link_up_sync``. The parser then took
  the entry at its read pointer, a byte pushed eight bytes earlier, one edge before its reset, so a WRITE or BIST
  packet cut before its CHECK could act when that byte equalled its CHECK. A simulation of the byte FIFO and
  parser alone, outside the bench, that delayed the pin into ``u_link_up_sync`` by 0 to 7 ns and swept the fall
  over a core_clk period failed in 354 of 900 runs before the change and passed all 900 after it. Zero-delay
  simulation of the chip cannot show it, and the bench has no such run.
- ``brx_channel_bank`` matches a candidate to a channel when it was found before the channel's detection or
  within HEADER_LEN periods after it, deciding on the ages of the two detections at the scan. A candidate that
  could replace every channel it matches restarts the nearest of them (code-phase distance, then bin distance,
  then PEAK, then channel number), where it was discarded when it matched two, and a restart waits for the
  candidate's age modulo 256 samples to lie between 96 and 176, where it needed only an age of 96.
  ``brx_channel`` ages out its detection fields in every state, not only when free, and shows whether it holds
  them in bit 46 of every word that carries them. Reason: once waiting candidates were tried in turn, a younger
  detection of a burst could take a channel before an older one was scanned. The older one then matched no
  channel, because the match looked only forward from the channel's detection, took a second channel, and the
  burst was reported twice (HEADER_LEN 14, every channel held, a burst at 20 LSB over noise of 5 LSB whose four
  detections waited together; also after a displacement). A lone burst at 24 LSB over noise of 4 LSB
  (NUM_CHANNELS 16) was lost when sidelobes in the next bin 2 samples either side of its peak took two channels
  while the peak waited, and the peak, matching both, was discarded. A design review of the mended rules found
  that an older candidate, or one coming back from the list late, could restart a channel just after the
  reversal's boundary, and that a strong burst's sidelobe nearer to a weaker burst's channel would take it. The
  ages replace the 8-bit difference of the two times, which wrapped for a channel whose detection was more than
  8,192 samples old, since only a free channel's fields were aged out. The bench scenes requeue_older and
  displace_older (a burst reported twice after its waiting detections were served youngest first, and after a
  displacement) and lone_flanked (the peak between two weaker detections) fail before the change and pass after
  it, as does restart_window (a stronger detection that comes back from the list just after the reversal's
  boundary).
