Pamlico-TX interface
====================

This page gives what is seen at the die's pins and in its registers. The data
formats and the processing are in the Pamlico-TX specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - clk_core
     - in
     -
     - core clock, 115 MHz
   * - rst_n
     - in
     - async
     - reset, low active, 120 ns minimum
   * - mac_clk
     - out
     -
     - forwarded clk_mac (clk_core / 3), high for one core period
   * - mac_data[15:0]
     - in
     - mac_clk
     - frame word; bits 7:0 are scan_in[7:0] while test_mode is high
   * - mac_valid
     - in
     - mac_clk
     - mac_data holds a word
   * - mac_last
     - in
     - mac_clk
     - the word is the last of its frame
   * - mac_ready
     - out
     - mac_clk
     - the die takes the word at this rising edge of mac_clk
   * - clk_sample
     - in
     -
     - sample clock from the analog front end, 75 MHz
   * - dac_clk
     - out
     -
     - forwarded clk_sample
   * - dac_data[11:0]
     - out
     - dac_clk
     - sample, two's complement; bits 7:0 are scan_out[7:0] while test_mode is high
   * - dac_txen
     - out
     - dac_clk
     - dac_data is part of a burst
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - async
     - SPI target, mode 0, up to 10 MHz
   * - spi_miso
     - out
     - async
     - SPI read data, low when not reading
   * - spi_irq
     - out
     - async
     - high while any enabled status bit is set
   * - jtag_tck, jtag_tms, jtag_tdi
     - in
     - jtag_tck
     - IEEE 1149.1 test access port
   * - jtag_trst_n
     - in
     - async
     - TAP reset, low active
   * - jtag_tdo
     - out
     - jtag_tck
     - changes on the falling edge of jtag_tck
   * - test_mode
     - in
     - static
     - scan mode: bypasses the MAC clock divider and the reset synchronizers, holds every memory disabled
   * - scan_en
     - in
     - static
     - scan shift

MAC port
~~~~~~~~

The MAC samples ``mac_ready`` and drives ``mac_data``, ``mac_valid`` and
``mac_last`` on the rising edge of ``mac_clk``. A word moves at a rising edge
where ``mac_valid`` and ``mac_ready`` are both high. ``mac_ready`` is low
while rst_n or either register reset is asserted, and until the reset
handshake has completed, and it falls within 250 ns of a register write that
asserts a reset or of a BIST start. After a datapath reset in mid-frame, that
is once a frame's first word has moved at the port and before its
``mac_last`` has, the die takes and drops words up to the next ``mac_last``. rst_n clears that state
too, so after rst_n in mid-frame the MAC ends the interrupted frame with a
word that carries ``mac_last``, which the die drops, or starts a new frame.

DAC port
~~~~~~~~

``dac_data`` and ``dac_txen`` change after the rising edge of ``dac_clk`` and
are stable at the next one. One sample is sent every period while ``dac_txen``
is high. ``dac_txen`` falls within 250 ns of a register write that asserts
either reset.

SPI
~~~

Mode 0, most significant bit first. A transaction starts when ``spi_cs_n``
falls, with a command byte, 0x02 to write or 0x03 to read, then a 16-bit
register address. A command byte other than 0x02 or 0x03 makes the target
ignore the rest of the transaction. A write then takes 16-bit data words. A
read sends eight dummy bits and then 16-bit data words on ``spi_miso``,
changed on the falling edge of ``spi_sck``. The address steps by one after
each word, so a burst reads or writes consecutive registers. Raising
``spi_cs_n`` ends the transaction, and a partial word is dropped. A
transaction whose ``spi_cs_n`` falls while rst_n is low, or within four core
cycles after its release, is ignored whole.

The target samples its pins with the core clock, so it needs these times at
the pins. ``spi_cs_n`` falls at least 25 ns before the first rising edge of
``spi_sck`` and rises at least 25 ns after the last. ``spi_mosi`` is stable
from 25 ns before each rising edge to the falling edge after it. ``spi_sck``
is high and low for at least 50 ns each, and ``spi_cs_n`` stays high for at
least 200 ns between transactions. ``spi_miso`` is valid at the next rising
edge.

A read of an unused address returns zero. A write to an unused or read-only
address is ignored. Unused bits of CONTROL and IRQ_ENABLE read 0 and ignore
writes.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - 0x5054
     - identifies the block
   * - 0x0001
     - VERSION
     - R
     - 0x0001, 0x0005 or 0x0200
     - design revision, by release (Identification, below)
   * - 0x0002
     - CONTROL
     - RW
     - 0x0003
     - bit 0 dp_reset, bit 1 out_reset
   * - 0x0003
     - STATUS
     - R, W1C
     - 0x0300
     - bit 0 frame_refused, 1 framing_error, 2 dac_underrun, 3 map_write_refused, 4 bist_done, 5 bist_fail; read-only bit 8 dp_busy, 9 out_busy, 10 frame_open
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - 0x0000
     - bits 5:0 enable the STATUS bits of the same place onto spi_irq
   * - 0x0005
     - MAP_VALID
     - RW
     - 0x0000
     - bits 4:0 tone maps 0 to 4, bit 5 the mask. Writing 1 starts the count of that map and sets the bit when done; writing 0 clears it. Writing 1 to a bit that is already set counts the map again, and until that count ends the bit reads 0 and frames on that map are refused. A tone-map write that lands in map m's words clears bit m, and one in the mask's words clears every bit
   * - 0x0006
     - BIST_STATUS
     - R
     - 0x0000
     - bits 10:0 fail per macro (order below), bit 14 running, bit 15 done
   * - 0x0007
     - FRAME_COUNT
     - R
     - 0x0000
     - frames taken, modulo 2^16, counted when mac_rx takes the block count. A frame that a reset drops before that is not counted
   * - 0x0008
     - SYMBOL_COUNT
     - R
     - 0x0000
     - symbols sent, modulo 2^16, counted at the end of each symbol period. A symbol cut short by a reset is not counted
   * - 0x0009
     - REFUSED_COUNT
     - R
     - 0x0000
     - frames refused, modulo 2^16
   * - 0x000A
     - SYMBOL_CYCLES
     - R
     - 0x0000
     - core cycles from the first bank write of the latest symbol's load to the last bank read of its copy
   * - 0x0010 to 0x0014
     - MAP_BITS0 to MAP_BITS4
     - R
     - 0x0000
     - bits per symbol of each map, valid while its MAP_VALID bit is set
   * - 0x0015
     - ROBO_BITS
     - R
     - 0x0000
     - twice the number of unmasked carriers
   * - 0x1000 to 0x17FF
     - TONE_MAP
     - RW
     -
     - tone-map memory word (address - 0x1000) div 4, 16-bit slice (address mod 4), slice 0 in bits 15:0

The BIST order of the macros is u_tc_ram, u_ci_ram0, u_ci_ram1, u_tm_ram,
u_fft_ram0 to u_fft_ram3 and u_ob_ram0 to u_ob_ram2, bit 0 first.

Identification
~~~~~~~~~~~~~~

ID reads 0x5054 in every release. VERSION and the TAP's IDCODE tell the
releases apart, except 1.0 from 1.1, which read the same.

.. list-table::
   :header-rows: 1

   * - Release
     - VERSION
     - IDCODE
   * - 1.0
     - 0x0001
     - 0x15054001
   * - 1.1
     - 0x0001
     - 0x15054001
   * - 1.2
     - 0x0005
     - 0x35054001
   * - Revision B (2.0)
     - 0x0200
     - 0x45054001

The values are codes and are compared for equality. A die that reads 0x0001
(IDCODE version field 1) may be release 1.0 or 1.1, and the host resets the
TAP after rst_n before a BIST_CTRL update (JTAG, below), as release 1.1
requires.

When several requests meet
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write to a frame's tone map, or to the mask, from the judgement of the frame's descriptor until the mapper has mapped its last symbol
     - ignored, STATUS.map_write_refused set
   * - SPI access to the tone-map memory while the mapper reads it
     - the mapper goes first, and the SPI access completes within 8 core cycles
   * - SPI write of STATUS in the cycle that hardware sets a bit
     - the hardware set wins
   * - tone-map switch between frames
     - at the symbol boundary, without a stall
   * - BIST start in mid-frame
     - datapath and output resets asserted first; the frame is lost, mac_ready and dac_txen are low within 250 ns, maps are invalid after the test
   * - datapath reset in mid-frame, once a frame's first word has moved at the port and before its mac_last has
     - the frame is lost; mac_rx drops words up to the next mac_last; the reader ends its symbol period with dac_txen low
   * - output reset during a copy
     - the symbol being copied is dropped, its bank words are released, later symbols go out after the handshake
   * - frame outside the sustained set
     - refused at its first word, STATUS.frame_refused set, words dropped up to mac_last
   * - CONTROL write while a BIST runs
     - ignored until BIST is done

JTAG
----

The TAP has a 4-bit instruction register. Its flops are not on the scan
chains, so the TAP works in scan mode too. ``jtag_trst_n`` low puts the TAP in
Test-Logic-Reset at once and holds ``jtag_tdo`` low; after it rises,
``jtag_tdo`` leaves reset on the second rising edge of ``jtag_tck``. The
controller needs four edges to reach a shift state, and ``jtag_tdo`` is low
outside them, so the delay does not show at the pin.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001 (after reset)
     - 32 bits, 0x15054001 in releases 1.0 and 1.1, 0x35054001 in release 1.2, 0x45054001 in revision B
   * - BIST_CTRL
     - 0b0100
     - 1 bit; a 1 shifted in and updated starts the memory test, once the TAP has been reset after rst_n (below). An update while the test runs is ignored
   * - BIST_STATUS
     - 0b0101
     - 16 bits, as the BIST_STATUS register
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

rst_n does not reset the TAP, and the TAP's flops power up at random. After
rst_n rises, a BIST_CTRL update starts the memory test only if the TAP has
been in Test-Logic-Reset since then. The host puts it there with
``jtag_trst_n`` low for at least 50 ns, or with five rising edges of
``jtag_tck`` while ``jtag_tms`` is high. The TAP must stay in Test-Logic-Reset
for at least four clk_core cycles (35 ns) after rst_n has risen, which one TCK
period at 20 MHz gives. A TAP held in Test-Logic-Reset while rst_n rises
(``jtag_trst_n`` pulsed at power-up and ``jtag_tck`` still) needs no further
reset. An update before that is ignored, and BIST_STATUS then shows the test
neither running nor done. The rule applies after every rst_n. Whatever the TAP
holds at power-up, the memory test starts only on such an update.
