Clocks and resets
=================

The board gives the FPGA one 25 MHz reference (``clk_ref``) and each SoC sends a forwarded 300 MHz clock with its
receive lanes. Three PLLs make the rest: a core PLL for the core and SDRAM clocks, and one transmit PLL per side for
the links. Every crossing between the resulting domains is asynchronous, including the crossing between the core
and SDRAM clocks, which come from the same PLL.

.. list-table::
   :header-rows: 1
   :widths: 18 16 34 32

   * - Domain
     - Frequency
     - Source
     - Logic
   * - management
     - 25 MHz
     - ``clk_ref`` pin (PCLKT7_1) on a primary clock
     - registers, counters, error log, gearbox start-up
   * - core
     - 93.75 MHz
     - core PLL CLKOP
     - dispatcher, shards, tables, queues, scheduler, link upper layers
   * - sdram
     - 125 MHz
     - core PLL CLKOS
     - the four SDRAM controllers and all their I/O registers
   * - sdram shift
     - 125 MHz, +150 degrees
     - core PLL CLKOS2
     - the four ``sdC_clk`` output registers only
   * - tx[p] edge
     - 300 MHz
     - transmit PLL p CLKOP through ECLKSYNCB
     - ODDRX2F of port p
   * - tx[p]
     - 150 MHz
     - CLKDIVF of the tx[p] edge clock
     - transmit gearbox and framing of port p
   * - rx[p] edge
     - 300 MHz
     - ``lP_rx_clk`` through ECLKSYNCB
     - IDDRX2F of port p
   * - rx[p]
     - 150 MHz
     - CLKDIVF of the rx[p] edge clock
     - receive gearbox and framing of port p

The LPF constrains only the three input clocks (``clk_ref`` at 25 MHz, ``l0_rx_clk`` and ``l1_rx_clk`` at
300 MHz). nextpnr derives every other clock through the PLL parameters, ECLKSYNCB and CLKDIVF (DIV 2.0), so no
further FREQUENCY constraint is needed. We checked this on an I/O skeleton of the top level, where nextpnr derived
93.75, 125, 300 and 150 MHz for the nets above.

PLLs
----

All three PLLs are EHXPLLL. The VCO runs at CLKI / CLKI_DIV x CLKFB_DIV x (divider of the feedback output), and
each output at VCO / its divider. Each VCO cycle of CPHASE, or eighth of one in FPHASE, delays an output by that
much. We set CPHASE = DIV - 1 on every output except CLKOS2. Only the phase of CLKOS2 against CLKOS matters, and
with equal dividers it is the difference of their phase settings.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Parameter
     - Core PLL
     - Transmit PLL (one per side)
   * - site
     - LLC (``EHXPLL_LL``)
     - ULC (``EHXPLL_UL``) for port 0, URC (``EHXPLL_UR``) for port 1
   * - CLKI, CLKI_DIV, phase detector
     - 25 MHz, 4, 6.25 MHz
     - 25 MHz, 1, 25 MHz
   * - FEEDBK_PATH, CLKFB_DIV
     - CLKOP, 15
     - CLKOP, 12
   * - VCO
     - 750 MHz
     - 600 MHz
   * - CLKOP: DIV, CPHASE, FPHASE
     - 8, 7, 0 (93.75 MHz, core)
     - 2, 1, 0 (300 MHz, edge clock)
   * - CLKOS: DIV, CPHASE, FPHASE
     - 6, 5, 0 (125 MHz, sdram)
     - disabled
   * - CLKOS2: DIV, CPHASE, FPHASE
     - 6, 7, 4 (125 MHz, sdram shift)
     - disabled

CLKOS2 lags CLKOS by 2 + 4/8 = 2.5 VCO cycles, which is 3.333 ns or 150 degrees at 125 MHz. The reason for the
shift is given under SDRAM below.

The PLL sites follow from the edge clocks. Each side's two PLLs can drive that side's edge clocks, and a PLL on
the other side cannot (nextpnr stops with "Unable to route edge clock source" when the port 1 transmit PLL is put
at LLC or ULC). The transmit PLLs therefore sit at ULC and URC, beside banks 7 and 2, and the core PLL takes
LLC. LRC is spare. Left unconstrained, nextpnr chose the same three sites. Once the PLL instance names exist, a
``LOCATE COMP "<instance>" SITE "EHXPLL_LL";`` line per PLL in the LPF fixes them.

The reference enters on PCLKT7_1, a clock buffer (DCC) puts it on a primary clock, and every PLL takes CLKI from
the primary clock through its reference selector. None of the dedicated GPLL input pins is used, because the
reference also clocks the management domain.

Link clocks
-----------

Each link port uses both edge clocks of its bank and both CLKDIVF of its side, one for each direction, so none are
left for other uses on banks 7 and 2.

Transmit: the transmit PLL's 300 MHz CLKOP drives an ECLKSYNCB, whose edge clock feeds the ODDRX2F of the four
data lanes and the clock lane. A CLKDIVF (DIV 2.0) on the same edge clock gives the 150 MHz tx[p] clock that loads
the ODDRX2F and runs the transmit framing. The forwarded clock ``lP_tx_clk`` is an ODDRX2F whose four inputs are
tied to 1, 0, 1, 0, so it is a 300 MHz clock with its edges aligned to the data transitions. The SoC receiver
is assumed to accept an edge-aligned clock and place its own sampling point.

Receive: ``lP_rx_clk`` arrives on the bank's PCLKT pin, which has a dedicated path to an ECLKSYNCB. Its edge
clock drives the ECLK of the four IDDRX2F, and a CLKDIVF (DIV 2.0) gives the 150 MHz rx[p] clock for the IDDRX2F
outputs and the receive framing. The SoC is assumed to send a centre-aligned clock, with its edges in the middle
of the 1.667 ns bit (assumed). The edge clock reaches the IDDRX2F through the ECLKSYNCB and the edge clock tree,
and the data does not. nextpnr models that tree as zero delay, so the tools do not tell us the offset. Each
receive data lane can therefore pass through a DELAYF before its IDDRX2F. The delay setting (7 bits) is found at
training by scanning for the open eye, and a port built without DELAYF relies on the SoC's centre alignment alone.

The CLKDIVF and the DDR elements of a port must start in step with the edge clock. The port's start-up logic runs
on ``clk_ref`` and, for each direction, holds the ECLKSYNCB stopped (STOP), resets the CLKDIVF and the DDR
elements, releases the CLKDIVF reset, restarts the edge clock and then releases the domain reset. The transmit
side starts when its PLL locks, the receive side when the forwarded clock is seen running.

SDRAM
-----

In nextpnr's model of the ECP5 an I/O logic block has one clock for its input and output registers, and a pin whose
input and output registers use two clocks is rejected. The data pins are bidirectional, so their read capture
cannot run on a clock of its own. We therefore put every SDRAM I/O register on the sdram clock (address, command,
mask and data outputs, and the data input register) and shift the clock that goes to the parts instead. ``sdC_clk``
is an ODDRX1F with D0 = 1 and D1 = 0 on the sdram shift clock, so it reaches the parts 150 degrees after the edge
that launches the command. Nothing else is clocked by the sdram shift clock, so it has no crossing.

The phase is chosen to balance the read capture against the command and write timing at the parts. Delays inside
the FPGA are from the Trellis speed grade 8 timing database (minimum to maximum), and the part and board figures
are assumed.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Figure
     - Value
     - Source
   * - output register to pad (1.018 ns register, 1.819 to 2.193 ns LVCMOS33 buffer)
     - 2.84 to 3.21 ns
     - timing database
   * - ODDRX1F to pad for ``sdC_clk`` (0.739 to 0.743 ns, same buffer)
     - 2.56 to 2.94 ns
     - timing database
   * - pad to input register, then its setup and hold
     - 0.92 to 0.97 ns, 0.32 ns, 0.26 ns
     - timing database
   * - SDRAM access time tAC at CL 3, output hold tOH
     - 5.4 ns max, 2.5 ns min
     - assumed
   * - SDRAM input setup tIS and hold tIH
     - 1.5 ns, 0.8 ns
     - assumed
   * - board flight per trace, each trace of a group matched to its clock
     - 0.5 to 1.0 ns, within 0.1 ns
     - assumed

With the shift written as t (in ns after the edge that launches the command), and a read word captured at the
second sdram edge after the one that launched the part's clock edge, the slacks are as below. The two setup slacks
are equal at t = 3.315 ns, and the nearest PLL step (7.5 degrees) is 150 degrees, t = 3.333 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Check
     - Slack
     - At 150 degrees
     - At 180 degrees
   * - command and write data setup at the part
     - t - 2.253 ns
     - 1.08 ns
     - 1.75 ns
   * - command and write data hold at the part
     - 7.001 - t ns
     - 3.67 ns
     - 3.00 ns
   * - read data setup at the input register
     - 4.377 - t ns
     - 1.04 ns
     - 0.38 ns
   * - read data hold at the input register
     - t - 1.279 ns
     - 2.05 ns
     - 2.72 ns

A plain inverted clock (180 degrees) would leave 0.38 ns for read setup, so the shifted copy buys about 0.7 ns on
the worst check. The remaining 1.04 ns covers the skew between the sdram and sdram shift clock trees, which is
assumed to be under 0.2 ns. With CL 3 the first word of a READ is in the input register at the fourth sdram edge
after the edge that launched the READ command.

Channel 1's command group leaves from bank 4 and its clock from bank 1 (see the pinout document), so matching to
0.1 ns is not assumed there. With up to 0.5 ns between the command traces' flight and ``sd1_clk``'s (assumed),
command setup is 0.68 ns and hold 3.27 ns. The board must keep that group within 0.5 ns of the clock. Channel 1's
data and mask share bank 1 with its clock and take the budget above.

In our tries nextpnr did not pack a registered output enable into the I/O register, so the data drivers are
enabled from the fabric. That path is not fixed (7.1 ns on the skeleton, where the enable register sat far from
the pins), so the controller must turn the drivers on one cycle before the first word of a write.

Management
----------

The management domain runs on ``clk_ref`` directly, with no PLL in the way, so it runs whenever the reference
does. It also holds the PLL lock indications, through two-flop synchronizers, for the status register and the
``status`` pins, and the gearbox start-up logic of both ports.

Resets
------

Every domain has its own reset. Each reset is asserted asynchronously and released synchronously by a chain of at
least two flops clocked by the domain (``nd_reset_sync``). A PLL that loses lock asserts the reset of every domain
it clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Reset
     - Clock
     - Asserted by
   * - management
     - ``clk_ref``
     - ``rst_n``
   * - core
     - core
     - ``rst_n``, core PLL not locked, core reset requested through the registers
   * - SDRAM channel c (one each)
     - sdram
     - ``rst_n``, core PLL not locked, reset of channel c requested by its shard or the registers
   * - link p receive
     - rx[p]
     - ``rst_n``, port p retrain, loss of the forwarded clock, receive gearbox start-up not finished
   * - link p transmit
     - tx[p]
     - ``rst_n``, transmit PLL p not locked, port p retrain, transmit gearbox start-up not finished

The four SDRAM controllers share the sdram clock but each has its own reset synchronizer, so one channel can be
reset alone. A reset asserted while its clock is stopped takes effect at once and is released only when the clock
runs again. Loss of the forwarded clock cannot be seen from the rx[p] domain itself, so the core domain watches a
toggle from rx[p] through a two-flop synchronizer and starts a retrain of port p when it stops. An asynchronous
FIFO is reset as a whole. The reset of either of its domains is also applied to the other side through that
side's synchronizer, so its pointers always start together.

Clock crossings
---------------

Every crossing is one of two kinds. Streams use an asynchronous FIFO with Gray-coded pointers (``nd_async_fifo``).
Single values use a toggle or level through a two-flop synchronizer, with any data held stable until the
handshake returns (``nd_sync``, ``nd_pulse_sync``).

nextpnr honours no false-path constraint (``set_false_path`` does nothing), and it times no path between two
clocks against a constraint. It does report the worst routed path for every pair of clocks. The crossings are
therefore bounded by ``scripts/check_crossings.py``, to be written once the routed design exists, which reads
nextpnr's timing report and fails if the worst path of a pair exceeds the bound below, or if a pair of clocks
appears that this table does not list. The bound is the destination clock period, measured from the source
register to the first destination register (for FIFO data, to the register that takes the read data).

.. list-table::
   :header-rows: 1
   :widths: 18 36 22 24

   * - From, to
     - What crosses
     - Synchronizer
     - Routed-delay bound
   * - rx[p] to core
     - received frames, write pointer
     - async FIFO
     - 10.67 ns
   * - core to rx[p]
     - that FIFO's read pointer
     - async FIFO
     - 6.67 ns
   * - core to tx[p]
     - frames to send, write pointer
     - async FIFO
     - 6.67 ns
   * - tx[p] to core
     - that FIFO's read pointer
     - async FIFO
     - 10.67 ns
   * - core to sdram (per channel)
     - commands and write data, write pointers, read pointers of the return FIFOs
     - async FIFO
     - 8.00 ns
   * - sdram to core (per channel)
     - read data and confirmations, write pointers, read pointers of the command FIFOs
     - async FIFO
     - 10.67 ns
   * - management to core
     - register access requests, register write data
     - toggle handshake
     - 10.67 ns
   * - core to management
     - register read data, counters, error log entries, handshake returns
     - toggle handshake
     - 40.0 ns
   * - rx[p], tx[p] to core
     - link state (trained, loss of framing), receive clock toggle
     - two-flop level or toggle
     - 10.67 ns
   * - core to rx[p], tx[p]
     - retrain requests
     - two-flop level
     - 6.67 ns
   * - PLL locks, ``rst_n``, reset requests into every domain
     - reset assertion and lock status
     - asynchronous assertion, two-flop release
     - none, the release is timed inside the domain
   * - rx[p] and tx[p] to management, management to rx[p] and tx[p]
     - gearbox start-up handshake
     - two-flop level
     - 40.0 ns and 6.67 ns

The 300 MHz edge clocks and their CLKDIVF outputs meet only inside the IDDRX2F and ODDRX2F, which the start-up
sequence aligns, so they add no crossing to the table. The sdram shift clock drives only the ``sdC_clk`` output
registers, whose inputs are constants.
