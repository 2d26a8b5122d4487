Pamlico-TX specification
========================

Pamlico-TX is the transmit baseband of a HomePlug AV power-line modem on its
own IHP SG13G2 die. It takes frames from the MAC die over a 16-bit valid/ready
port, scrambles and turbo-encodes them, interleaves the coded bits, maps them
onto 1,155 carriers, runs a 3,072-point real IFFT and sends windowed,
cyclically extended symbols to an external DAC at 75 Msample/s. The core runs
at 115 MHz. The RTL, the reference model and the testbench are written from
this specification. Ports and registers are listed in the Pamlico-TX interface
description, and the floorplan, clocking and budgets in the implementation
plan.

Data path
---------

A frame passes through the units below, all on the core clock except the MAC
port registers (clk_mac) and the output reader (clk_sample).

.. code-block:: text

   MAC port -> mac_rx -> scrambler -> turbo_enc -> chan_intlv -> mapper
            -> fft -> out_copy -> output buffer -> out_reader -> DAC port

Frame format
~~~~~~~~~~~~

A frame on the MAC port is two descriptor words followed by the payload. Every
word is 16 bits, and the last payload word carries ``mac_last``.

.. list-table:: Descriptor word 0
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 2:0
     - map
     - tone map 0 to 4 in a normal frame, where 5 to 7 are refused. Ignored, whatever its value, in a ROBO frame
   * - 4:3
     - robo
     - 0 normal, 1 two copies, 2 four copies, 3 five copies
   * - 6:5
     - block size
     - 0 is 16 octets, 1 is 136, 2 is 520; 3 is refused
   * - 7
     - rate
     - 0 is rate 1/2, 1 is rate 16/21
   * - 9:8
     - guard interval
     - 0 is 417 samples, 1 is 567, 2 is 3,534; 3 is refused
   * - 15:10
     - reserved
     - must be zero, or the frame is refused

Descriptor word 1 is the block count, 1 to 65,535 (zero is refused). The
payload is the block count times the block size in octets, two octets a word.
The first octet of a word is bits 7:0, and the octets are sent bit 0 first.

A frame is refused at its first word when a field is reserved, when its tone
map is not valid, or when it is outside the sustained set (below). A refused
frame sets ``STATUS.frame_refused``, and mac_rx accepts and discards its words
up to and including the word with ``mac_last``. The MAC must end every frame
that it starts with ``mac_last``. When ``mac_last`` comes early, mac_rx pads
the frame with zero words and sets ``STATUS.framing_error``. When it comes
late, the extra words are discarded up to ``mac_last`` and the same bit is set.
A refused frame never sets ``STATUS.framing_error``. A datapath reset comes in
the middle of a frame when the frame's first word has moved at the port and
its ``mac_last`` has not. After such a reset, mac_rx discards words up to and
including the next ``mac_last`` before it looks for a descriptor. A word with
``mac_last`` that arrives while no frame is open is discarded.

Scrambler
~~~~~~~~~

The payload bits of each FEC block are added modulo 2 to the sequence of the
polynomial x^10 + x^3 + 1. The ten-bit state s[10:1] is all ones at the start
of every block. For each bit, ``f = s[10] ^ s[3]``, the output bit is the input
bit XOR f, and the state shifts to ``{s[9:1], f}``.

Turbo code
~~~~~~~~~~

A block of K octets is N = 4K couples (A, B). Couple k holds block bits 2k (A)
and 2k + 1 (B) in the scrambled order above. N is 64, 544 or 2,080.

Both constituent encoders are the same duobinary recursive code with eight
states (s1, s2, s3). For input couple (A, B)::

   fb  = s1 ^ s3 ^ A ^ B
   s1' = fb
   s2' = s1 ^ B
   s3' = s2 ^ B
   parity = fb ^ s2 ^ s3

The code is circular. Encoder 1 reads the couples in natural order k = 0 to
N - 1 and gives parity P(k). Encoder 2 reads couple pi(j) at step j and gives
parity Q(j), and it swaps A and B of every couple that it reads at an odd step
j. The interleaver is pi(0) = 0 and pi(j + 1) = pi(j) + D, less N when that
reaches N, with D = 27 for N = 64, 103 for N = 544 and 423 for N = 2,080.

Each encoder's start and end state is its circulation state Sc. Because the
code is linear, the encoder may run from state zero to the final state S_N,
look up Sc in the table below by N mod 7 and S_N (state written as
4 s1 + 2 s2 + s3), and then XOR into each parity bit the zero-input response of
Sc. That response is the parity ``s1 ^ s2`` of the state sequence Sc, G(Sc),
G(G(Sc)) and so on, where G is one step with A = B = 0, so it repeats every
seven couples.

.. list-table:: Circulation state Sc
   :header-rows: 1

   * - N mod 7
     - S_N = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1 (N = 64, 2,080)
     - 0
     - 6
     - 4
     - 2
     - 7
     - 1
     - 3
     - 5
   * - 5 (N = 544)
     - 0
     - 2
     - 5
     - 7
     - 1
     - 3
     - 4
     - 6

Puncturing and block order
~~~~~~~~~~~~~~~~~~~~~~~~~~

The coded block is the 2N information bits A(0), B(0), A(1), B(1) and so on,
followed by the parity bits in couple order: for each k, P(k) then Q(k). At
rate 1/2 every parity bit is kept. At rate 16/21, P(k) is kept where k mod 8 is
0, 3 or 6, and Q(k) where k mod 8 is 1 or 5. The coded length L is then 256,
2,176 or 8,320 bits at rate 1/2 and 168, 1,428 or 5,460 at rate 16/21.

Channel interleaver and ROBO copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coded bit i is stored in channel-interleaver word i div 48, bit i mod 48. A
block takes W = ceil(L / 48) words, the last one possibly partial. The words
are read in the order q(0), q(1), ..., q(W - 1), where q(W - 1) = W - 1 and, for
t below W - 1, q(0) = 0 and q(t + 1) = q(t) + S, less W - 1 when that reaches
W - 1, with S = 13 mod (W - 1). Each word is read from bit 0 up; the last word
gives its L - 48 (W - 1) bits. This read sequence is the block's interleaved
sequence.

A ROBO frame sends each block's interleaved sequence as 2, 4 or 5 copies. Copy
c of C starts at position t = floor(c W / C) of the word order and reads W
words cyclically (t, t + 1, ..., W - 1, 0, ..., t - 1), so each copy holds L
bits.

The interleaver holds up to three words ready for the mapper and reads at
most three words in any four core cycles, 36 bits a cycle, while the mapper
takes two carriers a cycle (20 bits at most). A memory goes back to the
writer once the last word of its block's last copy has been read.

Mapper
~~~~~~

The frame's bit stream is its blocks' interleaved sequences (or their copies)
one after another, padded with zero bits to fill the last symbol. Carrier i (0
to 1,154) sits in IFFT bin 74 + i. Each symbol takes bits for its carriers in
increasing i. A carrier is off when its mask bit is clear or its code is 0,
and then takes no bits and sends zero. In a ROBO frame every carrier whose mask
bit is set is QPSK, whatever the tone maps hold.

.. list-table:: Modulation codes
   :header-rows: 1

   * - Code
     - Modulation
     - Bits b
     - Scale K
   * - 0
     - off
     - 0
     - 0
   * - 1
     - BPSK
     - 1
     - 8,192
   * - 2
     - QPSK
     - 2
     - 5,793
   * - 3
     - 8-QAM
     - 3
     - 3,344
   * - 4
     - 16-QAM
     - 4
     - 2,591
   * - 5
     - 64-QAM
     - 6
     - 1,264
   * - 6
     - 256-QAM
     - 8
     - 628
   * - 7
     - 1024-QAM
     - 10
     - 314

Codes 8 to 15 are taken as off. K is 8,192 divided by the root of the
constellation's mean energy, so every carrier has about the same power.

A carrier's bits c(0), c(1), ... are taken from the stream in order. A group of
m bits is a Gray code g whose first bit is the most significant, and its
binary value n gives the level 2n - (2^m - 1). BPSK sends I = (2 c(0) - 1) K and Q = 0. 8-QAM sends I from the
first two bits and Q = (2 c(2) - 1) K. A square constellation of 2m bits takes
I from the first m bits and Q from the other m, each times K.

The point is then turned by the carrier's reference phase p (0 to 7, in steps
of 45 degrees). An odd p first turns it by 45 degrees::

   I' = (( I - Q) * 23170 + 16384) >>> 15
   Q' = (( I + Q) * 23170 + 16384) >>> 15

and then (p >> 1) quarter turns follow, each taking (I, Q) to (-Q, I). Every
result fits in 15 bits with sign.

Transform
~~~~~~~~~

The mapper fills X(k), k = 0 to 1,535, with the carriers; every other bin is
zero. The real output x(n), n = 0 to 3,071, comes from one 1,536-point complex
inverse transform of z(n) = x(2n) + j x(2n + 1). All values are 16-bit two's
complement, ``sat`` clamps to -32,768..32,767, and ``>>>`` is an arithmetic
shift, so every rounding is half up.

Twiddle W(m) for m = 0 to 3,071 is the pair (round(16384 cos(2 pi m / 3072)),
round(16384 sin(2 pi m / 3072))), rounded half away from zero. A complex
product is::

   cmul(a, w) = ( sat((a.re w.re - a.im w.im + 8192) >>> 14),
                  sat((a.re w.im + a.im w.re + 8192) >>> 14) )

A twiddle of 1, j, -1 or -j gives the exact product, saturated (j times
-32,768j is 32,767), so the RTL may skip the multiplier for it only if it
saturates the same way. The RTL may also form the two sums from three
products, as c(a.re + a.im) - a.im (c + d) and c(a.re + a.im) + a.re (d - c)
with c = w.re and d = w.im, because these are the same integers before the
rounding.

**Pre-processing.** For k = 0 to 768, with X(1536) taken as zero::

   E = X(k) + conj(X(1536 - k))
   D = X(k) - conj(X(1536 - k))
   P = cmul(D, W(k))
   Z(k)        = ( (E.re - P.im + 1) >>> 1, (E.im + P.re + 1) >>> 1 )
   Z(1536 - k) = ( (E.re + P.im + 1) >>> 1, (P.re - E.im + 1) >>> 1 )

each part saturated, and Z(k) written last for k = 0 and k = 768.

**Passes.** Array a holds Z(k) at a(k). Four decimation-in-frequency passes
follow, each over every butterfly of its stride, writing results back to the
butterfly's own addresses.

.. list-table::
   :header-rows: 1

   * - Pass
     - Inputs u(p)
     - Output v(q) goes to
     - Twiddle on v(q)
   * - radix 3
     - a(m + 512 p), m = 0..511
     - a(m + 512 q)
     - W(2 m q)
   * - radix 8, first
     - a(b + m + 64 p), b = 0, 512, 1024, m = 0..63
     - a(b + m + 64 q)
     - W(6 m q)
   * - radix 8, second
     - a(b + m + 8 p), b = 0, 64, ..., 1472, m = 0..7
     - a(b + m + 8 q)
     - W(48 m q)
   * - radix 8, last
     - a(b + p), b = 0, 8, ..., 1528
     - a(b + q)
     - none

The radix-3 butterfly, all in full precision but for h::

   s = u1 + u2,  d = u1 - u2
   h = ( (d.re * 28378 + 16384) >>> 15, (d.im * 28378 + 16384) >>> 15 )
   jh = (-h.im, h.re)
   v0 = sat((2 u0 + 2 s + 2) >>> 2)
   v1 = sat((2 u0 - s + 2 jh + 2) >>> 2)
   v2 = sat((2 u0 - s - 2 jh + 2) >>> 2)

The radix-8 butterfly::

   a(p) = u(p) + u(p + 4),  b(p) = u(p) - u(p + 4)          p = 0..3
   r(x) = (x * 23170 + 16384) >>> 15
   b'(0) = b(0)
   b'(1) = ( r(b1.re - b1.im),  r(b1.re + b1.im) )
   b'(2) = ( -b2.im, b2.re )
   b'(3) = ( -r(b3.re + b3.im), r(b3.re - b3.im) )
   four(x):  e0 = x0 + x2, e1 = x0 - x2, e2 = x1 + x3, e3 = j (x1 - x3)
             y0 = e0 + e2, y1 = e1 + e3, y2 = e0 - e2, y3 = e1 - e3
   v(2r) = four(a)(r),  v(2r + 1) = four(b')(r)                r = 0..3
   each v = sat((v + 2) >>> 2)

After the twiddle each value is saturated to 16 bits and stored. After the
last pass z(n) lies at a(512 q1 + 64 q2 + 8 q3 + q4), where
n = q1 + 3 q2 + 24 q3 + 192 q4. The transform scales by 1/256 overall, which
puts a full-band 1024-QAM symbol at about 1,540 RMS in 16 bits.

Output buffer
~~~~~~~~~~~~~

Output-buffer word w (0 to 1,535) holds x(2w) in bits 15:0 and x(2w + 1) in
bits 31:16, that is z(w). Word w lies in macro u_ob_ram(w mod 3) at address
w div 3. The buffer holds one symbol, stored by sample index, not in sending
order.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Used by
   * - A, write only
     - clk_core (through the memory clock gate)
     - out_copy, at most two words a cycle to two different macros
   * - B, read only
     - clk_sample (clk_core during the memory test)
     - out_reader, at most one read of each macro a cycle

out_copy writes from two registers, one for the write-back from the spare
area and one for the words that go straight to the buffer, and each macro
takes the register whose select it is given. While a macro's port A enable
is low, its address and data pins may show the other register's write, which
the macro ignores. An equivalence check of out_copy's pins against release
1.2 therefore differs on those pins in such cycles.

Prefix, window and DAC samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol of guard interval G has the period T = 3,072 + G samples. The
roll-off interval R is 372 samples. The window is::

   wup(i)   = round(32767 sin^2(pi (i + 0.5) / 744)),   i = 0..371
   wdown(i) = wup(371 - i)

The samples of symbol n in its period, t = 0 to T - 1, are:

.. list-table::
   :header-rows: 1

   * - t
     - Sample y
   * - 0 to R - 1
     - sat((x_n(3072 - G - R + t) wup(t) + x_p(3072 - R + t) wdown(t) + 16384) >>> 15)
   * - R to R + G - 1
     - x_n(3072 - G - R + t)
   * - R + G to T - 1
     - x_n(t - R - G)

Sample indices are taken modulo 3,072, which matters for the long guard
interval, whose prefix is longer than the symbol. Every wdown(i) equals
32767 - wup(i), so the reader forms the overlap as (x_n - x_p) wup(t) +
32767 x_p with one product, which gives the same sum. Because wup(t) +
wdown(t) is below 32768, the saturation of the first R samples never acts.
x_p is the symbol before in the same burst, or zero for the first symbol of
a burst. A burst is the symbols of one frame, so they share one guard
interval. The reader relies on that when it times the overlap of the long
guard interval. After the last symbol of a burst the reader sends R more
samples, sat((x_n(3072 - R + t) wdown(t) + 16384) >>> 15), and then ends the
burst. ``dac_data`` is sat12((y + 2) >>> 2) in two's complement, and
``dac_txen`` is high for every sample of a burst. Between bursts
``dac_data`` is zero and ``dac_txen`` is low.

When the next symbol of a burst is not ready at the end of a symbol period,
the reader ends the burst there as if the symbol were the last one, and sets
``STATUS.dac_underrun``. The late symbol then starts a new burst.

A new burst starts at the first sample period after the reader finds a ready
symbol. The first sample of a burst goes out within 16 sample periods of the
symbol becoming ready in the output buffer.

Sustained set
~~~~~~~~~~~~~

Symbols of a frame run back to back without an underrun when the frame lies in
the sustained set. The cycle-level schedule model of the encoder, the two
channel-interleaver memories, the mapper, the transform phases, the copy and
the reader finds that set for every map density, code rate, block size and
guard interval, with at least 5% margin. mac_rx refuses other frames at their
first word, and also a frame whose map carries no bits. The set is given as the
largest number of bits that a symbol of the frame may carry (the bits per
symbol of its map, counted from the tone map and the mask, or twice the number
of unmasked carriers in a ROBO frame), for each block size, rate and guard
interval. The model writes that table into the RTL's include file and into the
document "Sustained set", which lists the figures.

The specification asks that full-band 1024-QAM at rate 1/2 and 917-carrier
1024-QAM at rate 16/21, both with 520-octet blocks at GI 417, are sustained.
Full-band 1024-QAM at rate 16/21 spans four blocks of 520 octets and is not
sustained with two channel-interleaver memories; sustaining it would need a
third 256x48 memory.

Symbol and frame timing
~~~~~~~~~~~~~~~~~~~~~~~

symbol_cycles is the time from the first bank write of a symbol's load to the
last bank read of its copy. For a full-band 1024-QAM symbol it is at most
4,800 core cycles when the mapper does not wait for the encoder and the copy
does not wait for the reader, that is for a symbol whose bits are all encoded
when its load starts and which finds the output buffer idle. The register
SYMBOL_CYCLES gives it for the latest symbol. Back to back, the copy of each
symbol waits for the reader, and the shortest symbol period, 3,489 samples,
is about 5,350 core cycles.

Tone maps and the mask
~~~~~~~~~~~~~~~~~~~~~~

The tone-map memory holds five maps and the mask. Word 80 m + i (i = 0 to 72)
of map m holds carriers 16 i to 16 i + 15, carrier 16 i + c in bits 4c + 3 to
4c as its modulation code. Word 400 + i holds the same carriers' mask bit (bit
3 of the nibble) and reference phase (bits 2:0). Carriers 1,155 and above are
ignored.

Software writes the mask and the maps, sets the mask bit of ``MAP_VALID``, and
then sets the bits of the maps. The mapper then counts the map's bits per
symbol (over the unmasked carriers) in at most 200 core cycles and only then
shows the bit as set. Bits set in one write are counted one after another, the
mask first. Writing 1 to a bit that is already set counts the map again, and
until that count ends the bit reads 0 and frames on that map are refused.
Setting the mask bit counts the unmasked carriers for ROBO and clears every
map's valid bit, since their counts depend on the mask. The tone maps, their
valid bits and their counts are kept through a datapath reset, so software may
set up maps while the datapath is held in reset. A frame whose map (or, for
ROBO, the mask) is not valid is refused.

From the core's judgement of a frame's descriptor, a few core cycles after
the descriptor has moved at the MAC port, until the mapper has mapped the
frame's last symbol, SPI writes to its map's words, and to the mask words, are
ignored and set ``STATUS.map_write_refused``. This covers words 80 m to
80 m + 79 of the frame's map m and words 400 to 511 of the mask. A ROBO frame
protects the mask alone. A frame refused at its descriptor holds them for
the one core cycle of its judgement. A write that lands before the judgement
clears the map's valid bit (below), so the frame is refused. A frame is thus
never sent on words other than those its count was made from. Writes to the other maps land at once. A tone-map
switch happens between frames. The mapper reads the next frame's first map and
mask words before the last symbol of the current frame ends, so the bit pointer
does not stall at the switch.

A write that lands in map m's words clears bit m of ``MAP_VALID`` and drops a
count of map m in progress. One that lands in the mask's words clears every
bit, as setting the mask bit does, and drops any count. Software therefore
sets the bits again after changing a map or the mask.

SPI reads and writes of the tone-map memory share it with the mapper. The
mapper has priority, and an SPI access waits at most 8 core cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
   * - rst_n (pin, low)
     - everything but the TAP and the MAC clock divider
     - 120 ns, with clk_core and clk_sample running
   * - jtag_trst_n (pin, low)
     - the TAP
     - 50 ns
   * - datapath reset (CONTROL.dp_reset)
     - mac_rx hand-off, scrambler, turbo_enc, chan_intlv, mapper, fft, out_copy
     - one register write; the release waits for the reader (below)
   * - output reset (CONTROL.out_reset)
     - out_reader and the DAC port, and out_copy's end of the crossing
     - one register write; the release waits for the reader (below)

rst_n asserts every reset bit and the register file, so the datapath and the
output stay in reset after rst_n until software clears ``CONTROL``. The MAC
clock divider is never reset. It runs freely from power-up and corrects any
illegal state within three core cycles, so ``mac_clk`` never carries a short
pulse.

While the datapath reset is asserted ``mac_ready`` is low, and the reader
finishes its current symbol period with ``dac_txen`` low and then waits. While
the output reset is asserted ``dac_txen`` is low, ``dac_data`` is zero, and
out_copy discards the symbol that it is copying: it releases that symbol's
bank words to the mapper and announces the next complete symbol only after the
reader has come out of reset. An output reset thus loses at most two symbols.
The one on air is cut, and the one that out_copy holds, whether being copied
or waiting for the reader, is dropped. It does not set
``STATUS.dac_underrun``. The output-buffer crossing is reset as one unit. Both
ends restart only after a request and acknowledge have gone around the
crossing, so the Gray-coded pointer never jumps while the other side samples
it. ``STATUS.dp_busy`` and ``STATUS.out_busy`` stay high until that handshake
has completed, and no port accepts a transfer while the logic behind it is in
reset or waiting for it.

SPI accesses are ignored while rst_n is low and during the first four core
cycles after its release.

Memory test
-----------

One March C- controller tests all 11 macros at once through their BIST ports,
on clk_core. Two-port macros are tested from both ports, one after the other.
The whole test takes under 20,000 core cycles. BIST is started through the TAP
and runs with test_mode low. Start first asserts the datapath and output
resets. BIST_EN changes only while every MEN and BIST_MEN is low and the
macro's clocks are gated off for a cycle on either side. When the test ends
the tone maps are marked invalid, and both resets stay asserted, with
``CONTROL`` reading 0x0003, until software clears them. While the test runs,
tone-map and ``MAP_VALID`` writes are ignored and tone-map reads return 0.
While test_mode is high, BIST_EN and every MEN are held low.

Each macro has a collar beside it that drives its BIST port and compares
every read with the value that the march expects, two cycles after the
access. A mismatch sets the macro's fail bit, which holds until the next
start. Where the unit behind a port loads the port's read data into a
register of its own on every core cycle, with no enable and no reset, the
collar compares that register. Otherwise the collar captures the read data
itself, in a register clocked only after a march read. The collars' clock
runs only while the test is active, and scan_en opens it for scan shift.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port A read compared in
     - Port B read compared in
   * - u_tc_ram
     - turbo_enc, ``data_a``
     - turbo_enc, ``data_b``
   * - u_fft_ram0 to u_fft_ram3
     - fft, ``bank_q``
     - the collar (no unit reads port B)
   * - u_ob_ram0 to u_ob_ram2
     - the collar (no unit reads port A)
     - the collar (out_reader reads on clk_sample)
   * - u_ci_ram0, u_ci_ram1
     - chan_intlv, ``data0`` and ``data1``
     -
   * - u_tm_ram
     - mapper, ``read_q``
     -

A port that is not selected (MEN low) holds both WEN and REN low, on the
functional and on the BIST side, because that is the only idle state for
which the macros' Liberty charges no power on a clock edge. A selected port
has exactly one of them high, so a write never reads through. The read data
of a port change only after a read and hold through idle cycles and writes.

The TAP asks for a start with ``bist_start_toggle``, a pulse of one TCK period
at Update-DR when BIST_CTRL is selected and a 1 has been shifted in. The memory
test takes it through a two-flop synchronizer and starts on its rising edge.
rst_n does not reset the TAP, and the TAP's flops power up at random. A
request flop that powers up at 1 would be taken as a start when rst_n
releases. A controller that powers up in Exit1-DR, Pause-DR or Exit2-DR, with
BIST_CTRL selected and a 1 in bit 0 of the shift register, passes through
Update-DR on its way to Test-Logic-Reset when the host resets it by TMS, and
so sends a clean start pulse.

For that reason the TAP also has a flop ``test_logic_reset``, which is part
of its controller state. While it is 1 the controller is in Test-Logic-Reset
whatever the other state bits hold, so no power-up value can show
Test-Logic-Reset falsely. The memory test takes this level through a two-flop
synchronizer (u_sync_tap_reset) on clk_core, reset by rst_n, and sets
``tap_reset_seen``, also reset by rst_n, once it sees the TAP in
Test-Logic-Reset with no start request pending. A start is taken only while
``tap_reset_seen`` is set.

After rst_n releases, the TAP must therefore be in Test-Logic-Reset, or pass
through it (jtag_trst_n low, or five TCK cycles with TMS high), before the
BIST_CTRL update, and a request before that is ignored. A TAP held in
Test-Logic-Reset through the release of rst_n (jtag_trst_n pulsed at
power-up and TCK still) meets the rule.

Identification
--------------

The die identifies itself through the TAP's IDCODE and the VERSION register.
The part number in IDCODE (bits 27:12) and the ID register both read 0x5054
in every release. The version field of IDCODE (bits 31:28) and VERSION
change with the release.

.. list-table::
   :header-rows: 1

   * - Release
     - IDCODE
     - Version field
     - VERSION
   * - 1.0
     - 0x15054001
     - 1
     - 0x0001
   * - 1.1
     - 0x15054001
     - 1
     - 0x0001
   * - 1.2
     - 0x35054001
     - 3
     - 0x0005
   * - Revision B (2.0)
     - 0x45054001
     - 4
     - 0x0200

Both are codes, and software compares them for equality, not order. Releases
1.0 and 1.1 read the same values. A die that reads version field 1 or
VERSION 0x0001 is therefore handled as release 1.1, with the TAP reset after
rst_n described under Memory test, which does no harm on release 1.0. The
values of release 1.2 were chosen because spare cells of release 1.1 can make
them in metal alone (Release history, Release 1.2).

The RTL of the main line is revision B, to be released as 2.0, and reads its
values. Its function is release 1.2's, but for the two faults that it mends
(Release history, Faults of releases 1.0 to 1.2). The top testbench takes the
expected values from the bench defines of the design file, so the same bench
checks any release given that release's values.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - clk_core
     - pin clk_core
     - 8.695 ns
   * - clk_mac
     - clk_core divided by 3, high for one core period
     - 26.085 ns
   * - clk_sample
     - pin clk_sample
     - 13.333 ns
   * - clk_tck
     - pin jtag_tck
     - 50 ns

The three pin clocks are mutually asynchronous. clk_mac is timed against
clk_core. In scan modes (test_mode high) the divider is bypassed and the MAC
registers run on clk_core.
