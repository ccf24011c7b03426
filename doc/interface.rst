.. ============================================================================
.. interface.rst  Midge-DSP ports, registers and packets
.. ============================================================================

===============================
Midge-DSP interface
===============================

1 Top ports
===========

The ports of ``midge`` are listed in the following table. Lane L (0 to 7,
west to east) has its ADC and phase pins directly under its tile. Budgets
are in the ``func`` mode, against the mean clock arrival at the registers.

=======================  ===  =====  ========  =====  ==========================
Port                     Dir  Width  Clock     Edge   Budget and use
=======================  ===  =====  ========  =====  ==========================
clk_core                 in   1                South  Core clock, die centre
clk_mgmt                 in   1                West   Management clock
rst_core_n               in   1                West   Asynchronous, active low
rst_mgmt_n               in   1                West   Asynchronous, active low
adc_data_L               in   150    clk_core  South  Input 380 ps
phase_code_L             out  8      clk_core  South  Output 380 ps
dec_data_L               out  50     clk_core  North  Output 470 ps
dec_valid_L              out  1      clk_core  North  Output 470 ps
mgmt_in_data             in   8      clk_mgmt  West   Input 2.9 ns
mgmt_in_valid            in   1      clk_mgmt  West   Input 2.9 ns
mgmt_in_last             in   1      clk_mgmt  West   Input 2.9 ns
mgmt_in_ready            out  1      clk_mgmt  West   Output 2.9 ns
mgmt_out_data            out  8      clk_mgmt  West   Output 2.9 ns
mgmt_out_valid           out  1      clk_mgmt  West   Output 2.9 ns
mgmt_out_last            out  1      clk_mgmt  West   Output 2.9 ns
mgmt_out_ready           in   1      clk_mgmt  West   Input 2.9 ns
scan_en                  in   1                West   0 in func, 1 in shift
test_mode                in   1                West   0 in func, 1 in shift
scan_in                  in   37     shift     West   Chain inputs
scan_out                 out  37     shift     West   Chain outputs
=======================  ===  =====  ========  =====  ==========================

Scan bit 4L + c (L = 0 to 7, c = 0 to 3) is chain c of tile L. Bits 32 to 35
are the top's clk_core chains and bit 36 its clk_mgmt chain. In the RTL the
top's own chain outputs are tied low. Scan ports are budgeted at 5.0 ns in
the ``shift`` mode.

2 Tile ports
============

Both sides of every tile port are registered, so each crossing of the tile
edge is a register-to-register path.

==========  ===  =====  ============  =========================================
Port        Dir  Width  Edge          Use
==========  ===  =====  ============  =========================================
clk_core    in   1      South centre  Clock
rst_n       in   1      North         Synchronous reset from the top pipeline
adc_data    in   150    South         ADC word, sample 0 oldest, at the west
phase_code  out  8      South centre  Code to the ADC clock interpolator
dec_data    out  50     North         Two-bit PAM4 symbols, adc_data order
dec_valid   out  1      North         Decisions valid
err_data    out  8      North         Slicer error of position 0, saturated
err_valid   out  1      North         Error valid
csr_addr    in   8      North         Register address
csr_wdata   in   16     North         Write data
csr_write   in   1      North         Write strobe, one cycle
csr_read    in   1      North         Read strobe, one cycle
csr_rdata   out  16     North         Read data
csr_rvalid  out  1      North         Read data valid, one cycle
scan_en     in   1      North         Scan enable and clock gate test enable
scan_in     in   4      North         Chain inputs
scan_out    out  4      North         Chain outputs, tied low in the RTL
==========  ===  =====  ============  =========================================

A write or read presented at the tile pins before edge A is performed at edge
A+1, and ``csr_rvalid`` is high after edge A+1 for one cycle. Strobes that
arrive while the tile is in reset are ignored. ``csr_rdata`` holds the data
of the last read until the next read, also through a reset.

3 Lane registers
================

Each lane has the registers below. Data is 16 bits. Every register returns
its value in the low bits and zero above, and signed fields, the taps
included, are sign-extended. Fields wider than the register are truncated
on write.

=======  ===============  ======  =======  =================================
Address  Name             Access  Reset    Function
=======  ===============  ======  =======  =================================
0x00     CTRL             RW      0x0007   bit 0 DEC_EN, bit 1 LOOP_EN,
                                           bit 2 LMS_EN
0x01     KP               RW      10       Proportional gain shift, 5 bits
0x02     KI               RW      22       Integral gain shift, 5 bits
0x03     CODE_STEP        RW      4        Code step in mu units, 4 bits
                                           (0 acts as 1)
0x04     CODE_LATENCY     RW      6        Code to sample latency, 5 bits
0x05     SLICER_LEVEL     RW      32       Slicer level L, 6 bits
0x06     LMS_SHIFT        RW      6        LMS step shift, 4 bits
0x07     CENTROID_WINDOW  RW      0        Centroid window, 6 bits
0x10     TAP_PRE          RW      0        Tap cm1, 6 bits signed
0x11     TAP_POST1        RW      0        Tap cp1, 6 bits signed
0x12     TAP_POST2        RW      0        Tap cp2, 6 bits signed, only
                                           with NUM_TAPS = 4
0x20     PHASE_CODE       RO      0        Current phase code
0x21     MU               RO      4        Current mu
0x22     FREQ             RO      0        Integrator bits 31 to 16, signed
0x23     REJECT_COUNT     RO/W    0        LMS steps refused by the
                                           centroid rule, saturating; any
                                           write clears it
=======  ===============  ======  =======  =================================

TAP_POST2 exists only in a block built with NUM_TAPS = 4. It is then
written, read back sign-extended and adapted like the other taps. In the delivered block (NUM_TAPS = 3) a
request to 0x12 is answered UNKNOWN.

The stable ranges of the loop registers are given in the loop analysis.
The bench's ADC model runs with CODE_STEP and CODE_LATENCY values other
than the defaults. After every tile reset, LMS takes no step and
REJECT_COUNT does not count until the LMS hold of the specification
(section 3.9) has ended, even with LMS_EN set.

Once LMS runs, the eye monitor of the specification (section 3.10) can
move the sampling phase by half a UI. PHASE_CODE then rises by one code at
each of about 32/CODE_STEP consecutive edges, and MU carries the codes
that have not yet reached the samples.

4 Top registers
===============

Target 0x10 addresses the top's own registers, in clk_core.

=========  ============  ======  =======  ========================================
Address    Name          Access  Reset    Function
=========  ============  ======  =======  ========================================
0x00       ID            RO      0x4D44   Block identifier
0x01       MSE_CTRL      RW      0x0160   bits 3:0 S, bits 7:4 W, bit 8 EN
0x02       SCRATCH       RW      0x0000   Free register
0x10+L     MSE_MEAN_L    RO      0        Mean of lane L; a read captures
                                          MSE_COUNT_L into its shadow
0x18+L     MSE_COUNT_L   RO      0        Shadow of lane L's publication count
=========  ============  ======  =======  ========================================

A write to MSE_CTRL restarts every monitor's accumulation. EN = 0 stops
sampling and publication. The published means and counts are kept.

5 Packets
=========

5.1 Requests
------------

A request arrives on ``mgmt_in`` one byte per transfer (valid and ready
high at a clk_mgmt edge), with ``mgmt_in_last`` on its final byte.

=====  ==================  ====================================
Byte   Read (5 bytes)      Write (7 bytes)
=====  ==================  ====================================
0      0x01                0x02
1      Target              Target
2      Address             Address
3      CRC bits 15:8       Data bits 15:8
4      CRC bits 7:0        Data bits 7:0
5                          CRC bits 15:8
6                          CRC bits 7:0
=====  ==================  ====================================

The target is 0x00 to 0x07 for lane 0 to 7, 0x0F for every lane (writes
only) and 0x10 for the top. The CRC is CRC-16 with polynomial 0x1021,
initial value 0xFFFF, no reflection and no final inversion, over every byte
before the CRC. The check value of the ASCII string ``123456789`` is 0x29B1.

5.2 Responses
-------------

Every request gets exactly one response on ``mgmt_out``, five bytes with
``mgmt_out_last`` on the last.

=====  ========================================
Byte   Content
=====  ========================================
0      Status
1      Read data bits 15:8 (0 unless a read succeeded)
2      Read data bits 7:0
3      CRC bits 15:8, over bytes 0 to 2
4      CRC bits 7:0
=====  ========================================

The status is decided in the order below, and the first that applies is
given. A request with an error changes no register.

======  ============  ========================================================
Status  Name          Condition
======  ============  ========================================================
0x01    CRC_ERROR     At least 3 bytes, and the last two bytes are not the CRC
                      of the others
0x02    MALFORMED     Fewer than 3 bytes, a command other than 0x01 or 0x02,
                      or a length other than 5 for a read or 7 for a write
0x03    UNKNOWN       A target or address that does not exist, a read of
                      target 0x0F, or a write to a read-only register
                      (REJECT_COUNT excepted)
0x04    CORE_RESET    The core domain is seen in reset
0x00    OK            The access was carried out
======  ============  ========================================================

The core is seen in reset when the sequencer's reset, taken through a
two-flop synchronizer, is asserted at the clk_mgmt edge after the one that
accepts the last byte. A request that is not carried out is answered from
the second clk_mgmt edge after its last byte.

5.3 Flow control
----------------

``mgmt_in_ready`` is high while the receiver is out of reset and no response
is pending. It falls at the edge that accepts a request's last byte and
rises again at the edge at which the response's last byte is accepted. It
falls no later than the clk_mgmt edge at which the receiver enters reset.
``mgmt_out_valid`` holds each byte until ``mgmt_out_ready`` takes it, and
the bytes are never changed while valid is high.

6 Resets
========

Each reset's minimum length is given in the specification: 64 clk_core
cycles for ``rst_core_n`` and 16 clk_mgmt cycles for ``rst_mgmt_n``. No port
accepts a transfer while the logic behind it is in reset.

6.1 Core reset alone
--------------------

Every lane restarts from its register reset values, decisions stop
(``dec_valid`` low) and phase codes return to 0. A request that reaches the
management side while the core is seen in reset is answered with
CORE_RESET. A request that the core acknowledged before its reset completes
with the data read before the reset. A request sent across but not yet
acknowledged is carried out once the core reset ends.

6.2 Management reset alone
--------------------------

The receiver and response sender restart at a packet boundary. A request cut
short by the reset is discarded and gets no response. A response cut short
is not resumed. A request already sent to the core may still be carried out,
but its response is lost. After the reset, a new request is sent to the core
only once the acknowledge of the previous one reads low. The datapath is not
affected.

7 Ordering
==========

Requests are carried out one at a time in arrival order, so a broadcast
write and a lane write take effect in the order in which they arrived. Where
two sources meet on one register in one cycle the outcome is as follows.

=====================================  ====================================
Case                                   Outcome
=====================================  ====================================
Tap write while LMS updates            The write wins; no LMS step is
                                       applied or counted in that cycle
REJECT_COUNT write while a step is     The count is cleared; that
refused                                refusal is not counted
Read of MSE_MEAN_L as the monitor      The read returns the old or the new
publishes                              mean, and the shadow count belongs to
                                       the mean returned
MSE_CTRL write during accumulation     The partial sum is discarded
Lane register write                    Every unit uses the new value from
                                       the next edge
=====================================  ====================================
