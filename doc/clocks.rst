Clocks and resets
=================

The board gives the FPGA one 25 MHz reference (``clk_ref``) and each SoC sends a forwarded 300 MHz clock with its
receive lanes. Three PLLs make the rest: a core PLL for the core and SDRAM clocks, and one transmit PLL per side for
the links. Every crossing between the resulting domains is asynchronous, including the crossing between the core
and SDRAM clocks, which come from the same PLL. The one exception is the SDRAM read capture, which moves from the
capture clock to the sdram clock as a timed transfer between two phases of one frequency.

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
     - registers, counters, error log
   * - core
     - 93.75 MHz
     - core PLL CLKOP
     - dispatcher, shards, tables, queues, scheduler, link upper layers, gearbox start-up
   * - sdram (``clk_sdram``)
     - 125 MHz
     - core PLL CLKOS
     - the four SDRAM controllers, all their I/O registers and the ``sdC_clk`` ODDRX1F
   * - capture (``clk_capture``)
     - 125 MHz, 2.0 ns after sdram
     - core PLL CLKOS2
     - the read capture flops of the four channels only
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
much. We set CPHASE = DIV - 1 on every output but CLKOS2, which has CPHASE = DIV and an FPHASE of 4. Only the phase of CLKOS2 against
CLKOS matters, and with equal dividers it is the difference of their phase settings. At 750 MHz a CPHASE step is
1.333 ns and an FPHASE step 0.167 ns.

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
     - 6, 6, 4 (125 MHz, capture)
     - disabled

CLKOS2 lags CLKOS by 1.5 VCO cycles, which is 2.0 ns. The phase is the ``nd_clocks`` parameter pair
``SHIFT_CPHASE`` and ``SHIFT_FPHASE``, (6, 4), and the reason for it is given under SDRAM below. The 2.0 ns
holds only with each capture flop fixed beside its pad, which the image flow does before packing.

The PLL sites follow from the edge clocks. Each side's two PLLs can drive that side's edge clocks, and a PLL on
the other side cannot (nextpnr stops with "Unable to route edge clock source" when the port 1 transmit PLL is put
at LLC or ULC). The transmit PLLs therefore sit at ULC and URC, beside banks 7 and 2, and the core PLL takes
LLC. LRC is spare. Left unconstrained, nextpnr chose the same three sites. Once the PLL instance names exist, a
``LOCATE COMP "<instance>" SITE "EHXPLL_LL";`` line per PLL in the LPF fixes them.

The reference enters on ball N6 (PCLKT7_1), not on the dedicated input of the upper-left PLL. From PCLKT7_1 it
reaches a clock buffer (DCC) and the primary clock network by dedicated routing, and every PLL takes CLKI from the
primary clock through its reference selector, so the management domain and all three PLLs are fed without
general routing. The upper-left PLL input has a dedicated path to that PLL alone.

Link clocks
-----------

Each link port uses both edge clocks of its bank and both CLKDIVF of its side, one for each direction, so none are
left for other uses on banks 7 and 2.

Transmit: the transmit PLL's 300 MHz CLKOP drives an ECLKSYNCB, whose edge clock feeds the ODDRX2F of the four
data lanes and the clock lane. A CLKDIVF (DIV 2.0) on the same edge clock gives the 150 MHz tx[p] clock that loads
the ODDRX2F and runs the transmit framing. The forwarded clock ``lP_tx_clk`` is an ODDRX2F whose four inputs are
tied to 1, 0, 1, 0, so it leaves that gearbox with its edges on the data transitions. A DELAYF of 33 taps
(``TX_CLOCK_DELAY``) then delays it by half a bit, so it reaches the pin centre-aligned (host link, line
interface).

Receive: ``lP_rx_clk`` arrives on the bank's PCLKT pin, which has a dedicated path to an ECLKSYNCB. Its edge
clock drives the ECLK of the four IDDRX2F, and a CLKDIVF (DIV 2.0) gives the 150 MHz rx[p] clock for the IDDRX2F
outputs and the receive framing. The SoC is assumed to send a centre-aligned clock, with its edges in the middle
of the 1.667 ns bit (assumed). The edge clock reaches the IDDRX2F through the ECLKSYNCB and the edge clock tree,
and the data does not. nextpnr models that tree as zero delay, so the tools do not tell us the offset, which is
derived under link pin timing below. Each receive data lane passes through a DELAYF with a static setting
(``RX_DATA_DELAY``, 11 taps, the centred setting derived there) before its IDDRX2F. There is no eye scan at
training.

Gearbox start-up
~~~~~~~~~~~~~~~~

The CLKDIVF and the DDR elements of a direction must start on the same edge of their edge clock, or the divided
clock and the gearboxes' bit count start out of step. Each direction of a port has its own start-up sequence
(``nd_link_start``), which runs these steps 8 core cycles (85 ns, about 25 edge clock periods) apart:

* stop the edge clock (ECLKSYNCB STOP) and hold the divided-clock domain in reset,
* reset the CLKDIVF and the DDR elements of the direction together,
* release both while the edge clock is stopped,
* restart the edge clock,
* release the domain reset, which the domain's own ``nd_reset_sync`` passes on at the third divided-clock edge.

The sequence runs in the core clock and not in ``clk_ref``, as an earlier version of this note had it. The core
clock is the one free-running clock that reaches the port, and the link carries nothing while the core is
down. The DDR elements are released together with the CLKDIVF, while the edge clock is stopped, and not with the
domain reset. A DDR element released while its edge clock runs may start its count on any edge.

On the transmit side a restart or a transmit reset first holds the domain in reset for 16 core cycles (170 ns)
with the edge clock running. The transmitter sends IDLE from the start of its domain reset until the gearbox reset
(``quiet`` in ``nd_link_tx``, cleared by the gearbox reset while the edge clock is stopped), so the lanes carry IDLE
for 28 to 35 words before the stop. The stop is then taken into tx[p] through ``nd_sync`` and raised at a falling
edge of tx[p], so the edge clock stops after the third bit of a word and the gearboxes send the fourth after the
restart. The peer then assembles every word whole across a restart. A stop that misses this boundary at the pins
joins two parts of IDLE, or of IDLE and TRAIN1, which never read as TRAIN2R (1110). Without the drain the first
half of TRAIN2 and the first half of TRAIN1 would read as TRAIN2R, a peer reset. IDLE rather than TRAIN1 is sent
because a peer that retrains aligns on TRAIN1, and a late stop would then move the word boundary under an aligned
peer at every retrain. The divider and gearboxes are reset 8 core cycles after the stop, 24 after a transmit reset
is seen. ``stop_hold`` keeps STOP high from the core side while they are reset and released, since tx[p] does not
run then.

The stop has one edge-clock period to reach ECLKSYNCB. CLKDIVF changes its output at rising edges of the edge
clock, so the falling edge of tx[p] that clocks the stop flop comes with the rising edge E1 that sends the second
bit of a word. ECLKSYNCB takes STOP while its input clock is low and then removes the next rising edge E2, one
period (3.333 ns) after E1, so the last bit sent is the third. A stop that reaches ECLKSYNCB after E2 is taken in
the next low phase, and the clock stops after the first bit of the next word. There is no lower bound, because
ECLKSYNCB does not take STOP while its input is high. Measured from E1 at the ECLKSYNCB input, the terms below
must add up to no more than that period.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Term
     - Value
     - Source
   * - insertion of tx[p], from the ECLKSYNCB input through ECLKSYNCB, CLKDIVF and the primary clock to the flop
     - counted as 0
     - assumed, in neither the report nor the database
   * - clock-to-output of the stop flop, then the OR LUT
     - 0.395 ns, 0.180 ns
     - database (SLOGICB, maximum), as nextpnr reports them
   * - flop to LUT and LUT to STOP
     - routed
     - report
   * - set-up of STOP before E2
     - counted as 0
     - assumed
   * - budget, one edge-clock period (half the tx[p] period)
     - 3.333 ns
     - design

nextpnr does not time STOP, and it treats tx[p] as an ideal clock, so the stop flop, the OR and the synchronizer
are fixed beside the ECLKSYNCB (floorplan document). ``scripts/check_tx_stop.py`` takes the terms of
each link from the worst routed path from the falling edge of tx[p] to an untimed sink, which must be this path,
checks that they add up to the arrival the report gives for the net into STOP, and fails if the sum is over the
period. ``make seeds`` runs it on every seed. Because the insertion and the set-up are counted as 0, a path over
the budget is late for certain, while a path within it is on time only if its printed margin covers both. A late
stop tears only IDLE, but it moves the word boundary, and a peer that was aligned and not yet up then waits for
its own training time-out (host link document, Training). The budget also rests on what the primitive models
stand in for:

* ECLKSYNCB takes STOP as a level while its input is low, with no synchronizing flops of its own. Flops there would
  stop the clock a fixed number of edges later and move the stop point in the word, whatever the route.
* CLKDIVF changes its output on rising edges of its input, and ODDRX2F holds its last bit while the edge clock is
  stopped.

The transmit side starts once its PLL is locked and its reset requests have ended. The receive side first checks
that the forwarded clock runs. It releases the resets and the edge clock without releasing its domain, waits for
eight edges of a heartbeat (bit 3 of a free-running counter on the divided clock, seen through ``nd_sync``), then
stops the edge clock again and runs the whole sequence. Start-up takes about 0.5 us on the transmit side and
1.1 us on the receive side.

Both directions start again at every retrain, when the port enters the down state, which lasts 2 us. The receive
side also starts again when its heartbeat has been silent for 1 us, the limit at which the core counts the
received clock as lost, and it then waits in its check until the clock returns. The heartbeat counter has no
reset, so a reset never looks like a clock edge to the core.

Link pin timing
~~~~~~~~~~~~~~~

Both directions of a link run at 600 Mb/s, a bit of 1.667 ns, with one edge of the 300 MHz forwarded clock per
bit. nextpnr times neither the pad side of the IDDRX2F and ODDRX2F nor the DELAYF, and it models the edge clock
as zero delay, so the budget below rests on the Trellis speed grade 8 database (marked *database*) and on public
ECP5 figures and vendor models, which are assumed. The high-speed I/O note quotes its pin-level figures from the
family data sheet for 400 MHz (800 Mb/s). We take them to hold at 600 Mb/s, since a set-up and hold window at the
pins does not depend on the rate.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Figure
     - Value
     - Source
   * - bit at 600 Mb/s, half a bit
     - 1.667 ns, 0.833 ns
     - design
   * - LVDS input buffer, pad to IOLOGIC, clock and data pins alike
     - 0.437 ns
     - database
   * - IDDRX2F set-up and hold of D against ECLK
     - 0.284 ns, 0.098 ns
     - database
   * - ODDRX2F ECLK to output, then LVDS output buffer, data and clock lanes alike
     - 0.973 to 0.977 ns, 0.957 to 0.959 ns
     - database
   * - ECLK pulse width, minimum (each half of 300 MHz is 1.667 ns)
     - 1.250 ns
     - database
   * - set-up and hold at the pins, centred clock on a PCLK pin through ECLKSYNCB (generic DDRX2 receive,
       centred)
     - 0.320 ns, 0.320 ns
     - assumed (ECP5 and ECP5-5G High-Speed I/O Interface, timing preferences of generic DDR interfaces)
   * - data transitions against the forwarded clock at the pins, both from ODDRX2F on one edge clock (generic
       DDRX2 transmit, aligned)
     - within 0.160 ns either side
     - assumed (same note)
   * - DELAYF data delay of that centred receive configuration (``DEL_MODE`` ECLK_CENTERED)
     - 11 taps
     - assumed (nextpnr's ECP5 packer)
   * - DELAYF tap
     - 25 ps nominal, spread not published
     - assumed (the vendor's ECP5 simulation model of DELAYF)
   * - DELAYF taps in use: received data lanes (``RX_DATA_DELAY``), forwarded clock (``TX_CLOCK_DELAY``)
     - 11, 33
     - design
   * - SoC skew of each data lane against each edge of its forwarded clock at its pins, duty-cycle error
       included
     - 0.20 ns at most
     - assumed
   * - board flight of each data pair against its clock pair
     - within 0.05 ns
     - assumed

The edge clock's insertion delay is not in the database, but the receive window gives it. With the 11 taps of the
centred configuration the window is centred on the clock edge at the pins, while the IDDRX2F itself needs its
window centred (0.284 - 0.098) / 2 = 0.093 ns ahead of its edge clock. Of a clock edge and a data edge that enter
their pins together, the edge clock therefore reaches the IDDRX2F about 0.093 ns after data that has passed 11
taps, and 0.093 + 11 x 0.025 = 0.37 ns after data that has passed none.
Of the 0.640 ns window, 0.382 ns is the IDDRX2F's own set-up and hold, and the other 0.258 ns covers the
variation of the buffers, the delay line and the edge clock tree between pins.

Receive lanes
^^^^^^^^^^^^^

The SoC centres its clock edge E in the bit, so each received bit is valid at the pins from E - 0.833 ns to
E + 0.833 ns, less the SoC and board skews. A data lane with ``r`` taps reaches its IDDRX2F (11 - ``r``) taps
earlier than in the centred configuration, which moves the window that the FPGA needs at the pins later by
(11 - ``r``) x 0.025 ns:

* FPGA window at the pins: from E - 0.320 + (11 - ``r``) x 0.025 to E + 0.320 + (11 - ``r``) x 0.025 ns,
* set-up side: 0.833 - 0.320 + (11 - ``r``) x 0.025 - 0.20 - 0.05 ns,
* hold side: 0.833 - 0.320 - (11 - ``r``) x 0.025 - 0.20 - 0.05 ns.

.. list-table:: Receive margins at the pins
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``RX_DATA_DELAY``
     - Left for SoC and board, set-up, hold
     - Set-up margin
     - Hold margin
   * - 0
     - 0.788 ns, 0.238 ns
     - 0.538 ns
     - -0.012 ns
   * - 11 (in use)
     - 0.513 ns, 0.513 ns
     - 0.263 ns
     - 0.263 ns

A setting of 0 would fail the assumed SoC and board skews on the hold side by 0.012 ns, and more with a longer
tap (at 30 ps a tap only 0.183 ns would be left for the SoC and board). With 11 taps the data passes the same
delay as in the centred configuration, so both sides leave 0.513 ns whatever the tap delay, and 0.263 ns after the
assumed skews. ``RX_DATA_DELAY`` is therefore 11. The skew allowed between lanes follows from the
same figures, because every lane of a port is sampled by one edge clock with one static setting. With 11 taps each
lane may sit up to 0.513 ns either side of the centre at the pins, SoC and board together.

Transmit lanes
^^^^^^^^^^^^^^

The data lanes and the undelayed forwarded clock leave their ODDRX2F on the same edge clock, and their transitions
are within 0.160 ns of each other at the pins. The 33 taps of ``TX_CLOCK_DELAY`` then move each clock edge
33 x 0.025 = 0.825 ns after the transitions of its bit. At the FPGA's pins the data is therefore valid

* from 0.825 - 0.160 = 0.665 ns before each edge of ``lP_tx_clk``,
* until 1.667 - 0.160 - 0.825 = 0.682 ns after it.

The board's 0.05 ns leaves 0.615 ns and 0.632 ns at the SoC's pins. The SoC receiver must capture with a set-up
of at most 0.615 ns and a hold of at most 0.632 ns there, its own skew and clock tree included. 33 taps is the
nearest setting to half a bit (33.3 taps). Each picosecond that a tap is longer than 25 ps moves 33 ps from the
hold side to the set-up side, as the table shows for 20 and 30 ps. The DELAYF on an output adds an insertion
delay at 0 taps that no public figure gives, and it comes off the hold side alone.

.. list-table:: Transmit window at the SoC's pins
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tap delay
     - Clock delay
     - Data valid before the edge
     - Data valid after the edge
   * - 25 ps (nominal)
     - 0.825 ns
     - 0.615 ns
     - 0.632 ns
   * - 20 ps
     - 0.660 ns
     - 0.450 ns
     - 0.797 ns
   * - 30 ps
     - 0.990 ns
     - 0.780 ns
     - 0.467 ns

Not covered: the spread of the DELAYF tap over process, voltage and temperature, the DELAYF's insertion delay on
an output, any figure of the SoC itself, and the data sheet's own table, which we read only as the high-speed
I/O note quotes it.

SDRAM
-----

Every SDRAM I/O register runs on the sdram clock (``clk_sdram``, core PLL CLKOS, 125 MHz). That covers the
command, address, mask and write data outputs and the per-pin output enables. Each of these pins has its own flop
in ``nd_sdram_phy``, marked for packing into the pin's I/O logic. The read data is not captured in the I/O logic,
because nextpnr rejects a pin whose input and output registers use two clocks. It is captured instead in fabric
flops clocked by ``clk_capture`` (core PLL CLKOS2, 125 MHz, 2.0 ns after ``clk_sdram``), and taken into
``clk_sdram`` by a second flop one edge later.

The clock to the parts, ``sdC_clk``, is an ODDRX1F on ``clk_sdram`` with D0 = 0 and D1 = 1. It is low while
``clk_sdram`` is high and high while it is low, so its rising edge leaves half a period (4.0 ns) after the
``clk_sdram`` edge that launches a command. No PLL output drives ``sdC_clk``. The capture phase is the CLKOS2
setting in the PLL table above.

Figures
~~~~~~~

Delays inside the FPGA marked *database* are from the Trellis speed grade 8 timing database, and those marked
*routed* are from nextpnr's report of a routed channel. Part and board figures are assumed.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Figure
     - Value
     - Source
   * - output register to pad, ``t_co``
     - 2.84 to 3.21 ns
     - database
   * - ODDRX1F to pad for ``sdC_clk``, ``t_ck``
     - 2.56 to 2.94 ns
     - database
   * - data pad to the fabric capture flop, ``t_in``: input buffer 0.92 to 0.97 ns (database) plus routing
       0.401 to 1.192 ns (routed, channels 0, 1 and 2), each capture flop fixed beside its pad
     - 1.32 to 2.16 ns
     - database and routed
   * - capture flop setup and hold
     - 0.2 ns, 0.2 ns
     - assumed
   * - skew between the ``clk_sdram`` and ``clk_capture`` trees
     - 0.2 ns at most
     - assumed
   * - SDRAM access time tAC at CL 3, output hold tOH
     - 5.4 ns max, 2.5 ns min
     - assumed
   * - SDRAM input setup tIS and hold tIH
     - 1.5 ns, 0.8 ns
     - assumed
   * - board flight per trace, each trace of a group matched to its clock
     - 0.5 to 1.0 ns, within 0.1 ns
     - assumed

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

A command leaves its I/O register at a ``clk_sdram`` edge E and reaches the part ``t_co`` plus one flight later.
The part samples it at the rising edge of ``sdC_clk``, which reaches the part 4.0 ns plus ``t_ck`` plus one flight
after E. Because the traces of a group are matched to their clock, only the 0.1 ns mismatch of the flights enters.

* setup at the part: 4.0 + 2.56 - 3.21 - 0.1 - 1.5 = 1.75 ns of slack,
* hold at the part: 8.0 + 2.84 - 4.0 - 2.94 - 0.1 - 0.8 = 3.00 ns of slack.

Write data uses the same registers and the same clock, so it has the same slacks. The output enable of each data
pin is registered with its data (``off`` in ``nd_sdram_phy``) and turns the driver on at the same edge as the first
write word. This holds only if the enable flop is packed into the I/O logic. If it stays in the fabric, the enable
path must be read from the routed design and must leave 1.75 ns at the part as above. On an earlier I/O skeleton
nextpnr left a registered enable in the fabric, 7.1 ns from the pins, so it must be checked in the routed image.

Channel 1's command group leaves from bank 4 and its clock from bank 1 (pinout document), so matching to 0.1 ns
is not assumed there. With up to 0.5 ns between their flights (assumed) its command setup is 1.35 ns and its hold
2.60 ns, and the board must keep that group within 0.5 ns of the clock. Channel 1's data and mask share bank 1 with
its clock and take the budget above.

Read capture
~~~~~~~~~~~~

The sequencer loads a READ into its pin register at ``clk_sdram`` edge n, the I/O register launches it at edge
n+1 (E = 8(n+1) ns), and the part sees it at its clock edge T0 = E + 4.0 + ``t_ck`` + flight. At CL 3 the word is
valid at the part from T0 + 16 + tAC to T0 + 24 + tOH, and at the capture flop one return flight plus ``t_in``
later. With the figures above the word is valid at the capture flop

* from E + 4.0 + 2.94 + 1.0 + 16.0 + 5.4 + 1.0 + ``t_in,max`` = E + 30.34 + ``t_in,max`` ns,
* until E + 4.0 + 2.56 + 0.5 + 24.0 + 2.5 + 0.5 + ``t_in,min`` = E + 34.06 + ``t_in,min`` ns.

The window is 3.72 ns less the spread of ``t_in``. The capture flop takes it at the ``clk_capture`` edge
E + 32 + phi, where phi is the CLKOS2 shift (2.0 ns), and ``clk_sdram`` takes it from there at E + 40, edge n+6.
This is the ``READ_LATENCY`` of 6 in ``nd_sdram_channel``.

* capture setup: 32 + phi - 30.34 - ``t_in,max`` - 0.2 - 0.2 = 1.26 + phi - ``t_in,max``,
* capture hold: 34.06 + ``t_in,min`` - 32 - phi - 0.2 - 0.2 = 1.66 + ``t_in,min`` - phi,
* capture to ``clk_sdram``: 8.0 - phi - 0.2 ns for the route between the two flops, less the second flop's setup.

.. list-table:: Capture slacks
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``t_in``
     - phi
     - Setup
     - Hold
   * - 1.32 to 2.16 ns, flops fixed beside their pads (routed)
     - 1.0 ns (CPHASE 5, FPHASE 6)
     - 0.10 ns
     - 1.98 ns
   * - 1.32 to 2.16 ns
     - 1.5 ns (CPHASE 6, FPHASE 1)
     - 0.60 ns
     - 1.48 ns
   * - 1.32 to 2.16 ns
     - 2.0 ns (CPHASE 6, FPHASE 4)
     - 1.10 ns
     - 0.98 ns
   * - 1.70 to 4.29 ns, flops placed freely (routed)
     - 2.0 ns
     - -1.03 ns
     - 1.36 ns

The two slacks are equal at phi = (``t_in,max`` + ``t_in,min``) / 2 + 0.2 ns, where each is 1.46 ns less half the
spread of ``t_in``. All four channels share ``clk_capture``, so the spread over every pad of every channel counts.
For the routed 1.32 to 2.16 ns that is 1.94 ns, and the nearest setting, 2.0 ns, leaves 1.10 ns of setup and
0.98 ns of hold. We therefore set phi to 2.0 ns. The earlier 1.0 ns left 0.10 ns of setup.

The routed ``t_in`` comes from ``scripts/ooc.sh sdram``, which places one channel (``SDRAM_CHANNEL``) with its real
pins and fixes each capture flop to the free flop nearest its pad before placement. The routing from pad to
capture flop was:

* channel 0 (banks 0 and 1): 0.753 to 0.999 ns on seed 1, 0.753 to 1.038 ns on seed 2,
* channel 1 (data in bank 1): 0.747 to 1.045 ns on seed 1,
* channel 2 (bank 6, left side): 0.401 to 1.192 ns on seed 1.

Channel 3 mirrors channel 2 on the right side and was not run. Placed freely, the capture flops of channel 0
were 0.78 to 3.32 ns from their pads, and then no phase leaves more than 0.17 ns on both sides. The image flow
must therefore fix the capture flops in the same way, and the phase holds only while it does.

The capture to ``clk_sdram`` transfer has 8.0 - 2.0 - 0.2 = 5.8 ns. Its routed path is at most 1.77 ns (0.40 ns
clock to output and 1.37 ns of routing, channel 2).

The pad to capture flop path is not timed by nextpnr, because the design has no input constraint, and nextpnr
does not include the input buffer in it. Its routed delay is read from the report as above.

Management
----------

The management domain runs on ``clk_ref`` directly, with no PLL in the way, so it runs whenever the reference
does. It also holds the PLL lock indications, through two-flop synchronizers, for the status register and the
``status`` pins.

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
     - ``rst_n``, receive reset of port p requested through the registers, core reset, port p retrain, loss of
       the forwarded clock, receive gearbox start-up not finished
   * - link p transmit
     - tx[p]
     - ``rst_n``, transmit reset of port p requested through the registers, core reset, transmit PLL p not locked,
       port p retrain, transmit gearbox start-up not finished

The four SDRAM controllers share the sdram clock but each has its own reset synchronizer, so one channel can be
reset alone. The core-side ports of a channel close in the first cycle of either of its resets. A second
``nd_reset_sync`` in the core clock takes ``rst_core`` or the channel's sdram reset, asserts at once and clears
the ``cmd_ready`` and ``wdata_ready`` flops directly, so nothing waits for the two-flop crossing of the sdram
reset. A reset asserted while its clock is stopped takes effect at once and is released only when the clock
runs again. Loss of the forwarded clock cannot be seen from the rx[p] domain itself, so the core domain watches a
toggle from rx[p] through a two-flop synchronizer and starts a retrain of port p when it stops. An asynchronous
FIFO is reset as a whole. The reset of either of its domains is also applied to the other side through that
side's synchronizer, so its pointers always start together.

Clock crossings
---------------

Every asynchronous crossing is one of two kinds. Streams use an asynchronous FIFO with Gray-coded pointers
(``nd_async_fifo``). Single values use a toggle or level through a two-flop synchronizer, with any data held stable
until the handshake returns (``nd_sync``, ``nd_pulse_sync``). The read capture transfer from capture to sdram is
no synchronizer but a timed path between two phases of one PLL.

nextpnr honours no false-path constraint (``set_false_path`` does nothing), and it times no path between two
clocks against a constraint. It does report the worst routed path for every pair of clocks. The crossings are
therefore bounded by ``scripts/check_crossings.py``, which reads nextpnr's timing report and fails if the worst
path of a pair exceeds the bound below, if a pair of clocks appears that this table does not list, or if a bounded
pair of the table is missing from the report. The bound is the destination clock period, measured from the source
register to the first destination register (for FIFO data, to the register that takes the read data). The
capture to sdram row is the exception, bounded by 8.0 ns less the capture phase and the 0.2 ns of assumed skew
between the two trees.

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
   * - capture to sdram (per channel)
     - the 40 captured read data bits, capture flop to ``read_word`` flop
     - none, timed transfer one edge later
     - 5.8 ns (8.0 - 2.0 - 0.2)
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
     - retrain requests, each from a flop of its own, and the transmit stop request
     - two-flop level
     - 6.67 ns
   * - rx[p] to tx[p]
     - receiver aligned and up, for the training pattern sent back
     - two-flop level
     - 6.67 ns
   * - management to sdram
     - the SDRAM reset bits of CONTROL into each channel's reset synchronizer
     - asynchronous assertion, three-flop release
     - 8.00 ns
   * - PLL locks, ``rst_n``, reset requests into every domain
     - reset assertion and lock status
     - asynchronous assertion, two-flop release
     - none, the release is timed inside the domain
   * - core to the primitives of rx[p] and tx[p]
     - ECLKSYNCB STOP (receive, and the transmit ``stop_hold``), CLKDIVF and DDR element resets, domain reset
       request
     - asynchronous inputs of the primitives and of ``nd_reset_sync``
     - none, the start-up steps are 85 ns apart

The 300 MHz edge clocks and their CLKDIVF outputs meet only inside the IDDRX2F and ODDRX2F, which the start-up
sequence aligns, so they add no crossing to the table.
