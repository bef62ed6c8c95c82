Floorplan
=========

Each shard is placed with its SDRAM channel controller beside that channel's pins. Two shards share the top
edge, where channels 0 and 1 have their pins, and the other two take the lower left and lower right corners
beside banks 6 and 3. The link ports and the dispatcher, ordering queues and scheduler (the hub) are left to the
placer, which puts each link beside its bank on the left and right edges and the hub in the middle between the
shards. The shards hold four fifths of the logic and the worst core paths, so they are the units that gain from a
home of their own, and the device is too full to give the other three units hard regions as well (see Result).

The script still lays out homes for the links (upper left and upper right, beside banks 7 and 2) and the hub (the
centre column from under the top shards to the bottom edge). ``REGIONS=all scripts/pnr.sh`` constrains all seven.

The regions are written by ``scripts/floorplan.py`` from the synthesized netlist, the LPF and the Trellis database
of the LFE5U-85F. Its output is a Python script that ``scripts/pnr.sh`` passes to nextpnr-ecp5 as ``--pre-place``.
The script creates the regions, constrains every cell of each shard and its channel controller to the shard's
region, and stops nextpnr with an error if a region has fewer sites of any kind than its cells need.

Device
------

Coordinates are nextpnr's tile coordinates, X from the left and Y from the top. They match the ``R`` and ``C``
numbers of the Trellis database and of the LPF comments.

* Logic tiles occupy X 2 to 124 and Y 2 to 93, except rows 10, 34 and 58 (multipliers) and rows 22, 46, 70 and 82
  (block RAM). That is 10,455 tiles of eight LUT sites and eight flip-flops, 83,640 LUT sites in all.
* The 208 block RAMs sit in the four EBR rows, 52 in each, in groups of four at every second tile of a nine-tile
  group. Their positions are fixed, so a unit whose memories exceed what its own rows offer must reach into a
  neighbouring row.
* The link pins are on the left and right edges at Y 29 to 44. Channel 0 is on the top edge at X 4 to 74, channel 1
  has its data on the top edge at X 74 to 121 and its commands on the bottom edge at X 96 to 116, and channels 2 and
  3 are on the left and right edges at Y 47 to 92.

Sizing
------

The demand of each region is the LUT sites of its instances in the netlist: LUT4 cells, two per carry cell, and six
per distributed RAM (two slices of RAM and the slice of its write port). The figure matches the ``TRELLIS_COMB``
cells that nextpnr counts in the region after packing to within one cell.

* Each shard and link region first gets a home sized to its demand at 85% fill (``HOME_FILL``). The top shards share a band from the top edge,
  split where their demands balance. The lower shards reach from the lowest pin of their banks (Y 47) to the
  bottom edge, as wide as they need. The links take the rows between, and the hub takes what remains in the
  middle.
* Each home is then grown by three tiles on every side, into its neighbours. The shared bands let the placer
  move logic across a boundary where it helps, and they give each unit its margin.
* Block RAMs are checked but not constrained. The script assigns each region 10% more block RAM sites than it has
  block RAMs, its own and no other region's, taking the pairs of region and site nearest first and, within a
  region, the sites nearest its centre. It fails if any region comes up short, which is the check that the
  memories fit the fixed rows near their units. The placer then puts the block RAMs itself, next to the logic that
  the regions hold.

We cannot give every unit the usual 20% of spare room. The netlist of run 4 needs about 74,000 of the 83,640 LUT
sites (88%), so a home at 80% fill for every unit leaves the hub no room. At 85% the shard regions are 72 to 76%
full with the overlap and the hub 71%. Run 3 sized the homes at 97%, which left its shard regions 84 to 85% full
and its hub 51%, and its four seeds with regions did not finish routing in 90 minutes.

We first constrained each block RAM to its assigned sites as well. With those regions the static placer stalled
in the annealing that follows legalization on both seeds (no log line for 38 minutes at full load of one core,
after ten iterations that took about two minutes), and we stopped both runs. We did not find the cause, and the
scattered block RAM sites were the only unusual kind of region, so they were dropped.

The registers, the clock and reset logic and the SDRAM pin flops (``channelN.phy``) are left unconstrained. The pin
flops are free so that each can sit at its own pad, which matters for channel 1, whose pins are on two edges.

A few cells of each link are fixed in every run, with or without regions. ``flow/receive_fifo_sites.py`` puts each link's
receive FIFO block RAM on the free EBR site nearest that link's receive clock pad (X4/Y46 for link 0 and X120/Y46
for link 1 on this pinout). The FIFO is written on the 150 MHz receive clock and read on the core clock. Left
free, the placer pulled link 0's RAM to X71/Y46 toward the hub in run 13 seed 3, and the receiver's write data
flops went with it. A LUT shared by the receiver's state decode and that write data was packed beside those flops,
so a receive-clock path crossed the device twice and link 0 received at 112.74 MHz. With the RAM at the edge the
long wire is on the read side, where the RAM output is registered and the clock is slower.

``flow/tx_stop_sites.py`` fixes each link's transmit stop cells beside its transmit ECLKSYNCB, because nextpnr does
not time the path into STOP (clock document, Gearbox start-up). The falling-edge stop flop and the OR with
``stop_hold`` go to slice C of the logic tile two rows above the ECLKSYNCB (X2/Y44 for link 0, X124/Y44 for link 1),
which gave the shortest route to STOP of the tiles tried, and the two flops of its synchronizer go to slice D one
row further up. The falling-edge flop needs a tile of its own, since the flops of one tile share their clock polarity,
and the script takes no tile that already holds a fixed cell. nextpnr logs a failed validity check of a shared tile
and still exits 0, so ``scripts/pnr.sh`` fails any run whose log holds an error.

Regions
-------

Figures from the netlist of commit b79b3ba at 85% home fill (``make synth``, then ``scripts/pnr.sh``). The region
sites include the overlap. The block RAM sites are the assignment of the fit check, and those outside the
rectangle are in a neighbouring EBR row.

.. list-table::
   :header-rows: 1
   :widths: 10 17 17 11 11 11 11 12

   * - Region
     - Home
     - Region
     - LUT demand
     - Home sites
     - Region sites
     - Block RAMs
     - Block RAM sites
   * - shard0
     - X 2-63, Y 2-36
     - X 2-66, Y 2-39
     - 13,161
     - 15,872
     - 18,200
     - 30
     - 33 (6 in row 46)
   * - shard1
     - X 64-124, Y 2-36
     - X 61-124, Y 2-39
     - 13,156
     - 15,616
     - 17,920
     - 30
     - 33 (8 in row 46)
   * - shard2
     - X 2-45, Y 47-93
     - X 2-48, Y 44-93
     - 13,142
     - 15,488
     - 17,296
     - 30
     - 33
   * - shard3
     - X 80-124, Y 47-93
     - X 77-124, Y 44-93
     - 13,180
     - 15,840
     - 17,664
     - 30
     - 33
   * - link0
     - X 2-43, Y 37-46
     - X 2-46, Y 34-49
     - 2,560
     - 3,024
     - 5,040
     - 4
     - 5
   * - link1
     - X 83-124, Y 37-46
     - X 80-124, Y 34-49
     - 2,555
     - 3,024
     - 5,040
     - 4
     - 5
   * - hub
     - X 46-79, Y 37-93
     - X 43-82, Y 34-93
     - 12,513
     - 14,416
     - 17,600
     - 35
     - 39

The top shards are the tightest case for block RAM. Each needs 30 and its half of row 22 holds 25 to 27, so each
must take the rest from row 46 under the hub, 16 rows below its own region. The lower shards find all of theirs in
rows 70 and 82 and the lower edge of row 46.

Checks
------

``scripts/floorplan.py`` fails, and writes no script, when an input is missing, when the LPF lacks a pin group that
a region is placed by, when a region's instances are not found in the netlist, when a constrained region holds fewer LUT
sites than its demand, when the design needs more LUT sites than the device has, or when the block RAM sites cannot be
assigned. The pre-place script fails the run when the packed cells of a region outnumber its bels of any type
(``TRELLIS_COMB``, ``TRELLIS_FF``, ``TRELLIS_RAMW``). Its per-region counts are printed at the start of
every run, in ``stdout.txt`` of the run folder.

Regions are hard constraints in nextpnr. The static placer's global step does not see them, and its legalizer
and the annealing that follows keep every constrained cell inside its region. A cell that sits far from its region
after the global step is therefore moved a long way, which the annealing then has to repair.

Result
------

With all seven regions the placer did not finish. In run 3 (97% homes) the seeds with regions placed with better
estimates than those without and then did not finish routing. In run 4 (85% homes) the static placer's strict
legalisation ran for more than an hour on every seed with regions without a further log line, while the same
netlist without regions went on to annealing within 20 minutes. On the 94%-full netlist before it, constraining
only the two link regions stalled the same way, and the analytic placer stopped at once, finding no legal site for
a link cell in a region that the unconstrained logic had filled. We have not found the legaliser's cause.

With only the four shards constrained (run 5), every seed passed strict legalisation and finished its annealing
in 764 to 1,049 s, as the open seed did in 904 s. The solver left a COMB overlap of 13.2 to 13.4% for the legaliser, between the 10.0% of the open
seed and the 15.8% of the seven regions. `runs/pnr-5/placement-shards-seed1.png` shows the result: each shard
fills its home, and the placer puts the hub in the middle column and each link beside its bank without being told.
Seeds 1 and 3 routed at 88.50 and 87.85 MHz on the core clock and met every other clock, with the worst path of
both in the hub's fill logic, which spread over about 30 rows of the middle column. Seeds 2 and 4 had not
finished routing when run 5 was recorded.
Runs 6 to 9 placed later netlists at 90 to 94% of the LUTs with the shard regions, and no seed finished routing
in five hours. Run 10 (88%) placed without regions routed three of its seeds in 1.7 to 2.2 hours and met every
clock on all three (``runs/pnr-10.md``), so ``make pnr`` and ``make seeds`` place the image without regions and
the regions stay available as ``REGIONS=shards``. The placer then puts each link beside its bank and the hub in the
middle column by itself, but it may split a shard (shard 0 of run 10 seed 2 has its wait table at the bottom edge
and its engine at the top), and that split gives the worst core path of the seed.
