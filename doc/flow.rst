Partition flow
==============

The partition ``fmc_group`` is synthesized by OpenROAD-flow-scripts and then
taken through the project's own OpenROAD stages. Each stage reads the
database of the stage before it from ``build/fmc_group/results`` and writes
its own, so you can open, inspect and rerun any one of them on its own.

Running the flow
----------------

You build the placed partition from the project root with
``make group-place``. Every target below also builds the stages it depends
on. The scripts are in ``flow/scripts``, and every setting is in
``flow/fmc_group/config.mk``, grouped by stage.

=====================  =======================  =======================  ============================================
Target                 Script                   Result                   Contents
=====================  =======================  =======================  ============================================
``group-synth``        stock synthesis          ``1_synth.v``            mapped netlist, SRAMs as black boxes
``group-floorplan``    ``floorplan.tcl``        ``2_1_floorplan.odb``    outline, rows and tracks, no ABC buffers
``group-macros``       ``macros.tcl``           ``2_2_macros.odb``       SRAM column, cut rows, channel blockage
``group-pins``         ``pins.tcl``             ``2_3_pins.odb``         ports on the north and south edges
``group-pdn``          ``pdn.tcl``              ``2_4_pdn.odb``          power grid
``group-place``        ``place.tcl``            ``3_place.odb``          placed and repaired for setup
``group-check``        ``check_floorplan.tcl``  none                     the floorplan rules below
``group-picture``      ``picture.tcl``          ``3_place.png``          picture of the placed partition
=====================  =======================  =======================  ============================================

Logs go to ``build/fmc_group/logs`` and reports to ``build/fmc_group/reports``.
The placement stage writes ``3_place_summary.rpt`` (outline, cell count,
utilization, slack per clock) and ``3_place_paths.rpt`` (the five worst paths
of each clock at the slow corner). Every stage reads both corners, so repair
sees the SRAM's own views at slow and at fast.

Rerunning a stage
~~~~~~~~~~~~~~~~~

Each stage keeps a stamp in ``build/fmc_group/stamps``. The stamp is a hash of
the stage's script, the SDC, the values of the settings that the stage reads
and the stamp of the stage before it. A stage runs again only when that hash
changes, so file dates play no part. An RTL edit reruns everything, while a
change to ``pins.tcl`` reruns only pins, grid and placement. A change to a
placement setting such as ``PLACE_DENSITY`` leaves synthesis and the
floorplan alone.

To force one stage, delete its stamp and make its target. To start over, run
``make group-clean``.

Outline
-------

The partition is sized from its standard-cell area at 52% utilization.
Utilization is the standard-cell area, without fill or decap, over the core
area less the SRAM footprints. The SRAM column sets the core height, and the
width follows from the area. ``floorplan.tcl`` does this sum on every run and
prints it, so the outline follows the RTL.

The cell area that enters the sum is the synthesized area without the ABC
buffers, grown by ``PLACE_GROWTH`` (1.12). The growth covers the tie cells,
one for each tied pin, and the buffers that repair adds. Every flop without a
reset ties its reset pin high, and the SRAMs' BIST and mask pins are tied, so
the ties alone are about 6% of the area.

=====================  ==================  =======================================
Quantity               Value               Derivation
=====================  ==================  =======================================
synthesized cells      307,399 um2         18,488 cells, without ABC buffers
placed cells           344,287 um2         307,399 x 1.12
free core area         662,090 um2         344,287 / 0.52
SRAM footprints        1,056,669 um2       4 x 685.49 x 385.37
SRAM column height     1,721.48 um         4 x 385.37 + 2 x 80 + 20
core height            1,723.68 um         456 rows of 3.78 um
core width             997.44 um           (662,090 + 1,056,669) / 1,723.68,
                                           rounded up to 2,078 sites of 0.48 um
logic column width     311.95 um           997.44 - 685.49
outline                1,007.04 x          core with 4.8 um (ten sites) at each
                       1,738.80 um         side and 7.56 um (two rows) at the
                                           top and bottom
=====================  ==================  =======================================

Rows must start a whole number of rows above the die edge, so the vertical
margin is two rows rather than the 4.8 um of the sides. Each further
10,000 um2 of synthesized cells widens the logic column by 12.5 um.

Floorplan
---------

SRAM column
~~~~~~~~~~~

``macros.tcl`` finds the four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` instances
by their master and sorts their instance paths, which puts channel 0 at the
south. The column stands flush with the west edge of the core. No SRAM is
rotated. SRAM0 and SRAM2 are mirrored (MX), so that their pins face up, and
each pair faces a pin band that holds its accumulators.

======  ==========  ===========  ==================================
SRAM    Orient      Pins         Neighbour on the pin side
======  ==========  ===========  ==================================
SRAM0   MX          up           band A (80 um)
SRAM1   R0          down         band A
SRAM2   MX          up           band B (80 um)
SRAM3   R0          down         band B
======  ==========  ===========  ==================================

SRAM1 and SRAM2 meet back to back across a 20 um channel. A placement
blockage covers that channel, because cells there could reach the logic only
sideways. Rows are cut under each SRAM with a 4 um halo (``MACRO_HALO``),
which keeps cells off the pins and leaves room for the pin escapes.

Logic column and pins
~~~~~~~~~~~~~~~~~~~~~

The logic column is the core east of the SRAM column. The SRAMs block
Metal1 to Metal4, so every pin lies above or below the logic column, on
Metal4 tracks and evenly spread. The south edge has the lane pins, with
``lane_clk`` in the middle, and ``scan_in[2]`` and ``scan_out[2]`` of the lane
chain. The north edge has ``ctl_*``, ``sts_*``, ``grp_*``, the core reset, the
other scan and test pins and ``core_clk`` in the middle.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows and reach TopMetal1 straps (2.2 um every
75.6 um) through via stacks. The TopMetal1 straps are the partition's supply
pins, and the top joins them from TopMetal2. The SRAMs' supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on Metal4, out of reach of
the cell grid. A Metal5 grid over each SRAM (2 um every 20 um) crosses all of
them and joins TopMetal1 above. Metal5 carries no supply in the logic column,
since straps there would block the via stacks from the rails. Signals use
Metal2 to Metal5.

Constraints
-----------

Each mode has its own SDC in ``sdc/``, and the flow reads the functional one.

=========  ==========================  ==================================================
Mode       File                        Clocks and case analysis
=========  ==========================  ==================================================
func       ``fmc_group.func.sdc``      ``core_clk`` 10 ns, ``lane_clk`` 20 ns,
                                       ``test_mode`` = 0, ``scan_en`` = 0
shift      ``fmc_group.shift.sdc``     ``scan_clk`` 50 ns, ``test_mode`` = 1,
                                       ``scan_en`` = 1
=========  ==========================  ==================================================

Both modes derate cells and nets by 5% early and late, drive every input with
``sg13g2_buf_2`` and load every output with 20 fF. Core port delays count
from the mean clock arrival at the port registers (``at_mean_arrival``), so
they follow the clock tree once it is built.

=================================  ======  ==========  ======================
Ports                              Mode    Delay (ns)  Against
=================================  ======  ==========  ======================
``ctl_*``, ``grp_ready``           func    0 to 6.0    mean ``core_clk``
``sts_*``, ``grp_*`` outputs       func    0 to 6.0    mean ``core_clk``
``lane_word``, ``lane_mark``,      func    1.0 to 9.0  ``lane_clk`` at the pin
``lane_valid``
data and scan ports                shift   0 to 30.0   mean ``scan_clk``
=================================  ======  ==========  ======================

The core ports split the period 60% outside and 40% inside the partition.
The two clocks are asynchronous, and every crossing keeps a bound of 8.0 ns
(``set_max_delay -ignore_clock_latency``) with its hold check dropped. The
crossings are the Gray pointers and the running and stop flags into the
first stage of their synchronizers, the lane buffer storage into the core
side, and the two reset ports into their reset synchronizers.

Floorplan rules
---------------

``make group-check`` runs ``scripts/check_floorplan.tcl`` on the placed
database and the settings file. It prints one line for each rule and exits
with an error when any rule fails. Set ``CHECK_DB`` to check another
database.

=========================  ===================================================
Rule                       Holds when
=========================  ===================================================
signal layers              the flow routes on Metal2 to Metal5
clock tree leaves          ``CTS_CLUSTER_SIZE`` is 8 or less
placed                     every instance is placed
SRAM column                four SRAMs in channel order from the south, MX, R0,
                           MX, R0, fixed and flush with the west edge, with
                           gaps of 80, 20 and 80 um
keep-outs                  no cell lies within the halo of an SRAM or in the
                           channel, and a blockage covers the channel
pin sides                  lane pins and the lane chain on the south edge,
                           all others on the north edge, all within the
                           logic column, signals on Metal2 to Metal5 and
                           supplies on TopMetal1
signal wires               no signal wire above Metal5
utilization                52% with 2 points either way
=========================  ===================================================

Clock trees and routing
-----------------------

The partition's back end has five more targets, each with its own stamp.

=====================  =======================  =======================  ============================================
Target                 Script                   Result                   Contents
=====================  =======================  =======================  ============================================
``group-cts``          ``cts.tcl``              ``4_cts.odb``            lane tree by hand, core tree, early SRAM
                                                                         clock taps, setup and hold repair
``group-route``        ``route.tcl``            ``5_2_route.odb``        band bridges, SRAM input drivers, global
                                                                         route, repair, antenna diodes, detailed
                                                                         route, antenna repair
``group-eco``          ``group_eco.tcl``        ``eco/5_2_route.odb``    repair on the extracted wires in shift
                                                                         mode, then in functional mode, each
                                                                         given its diodes and routed again
``group-finish``       ``finish.tcl``           ``final.odb``, ``.gds``  fill cells, netlist, DEF, GDS by KLayout
``group-views``        ``views.tcl``            ``views/``               LEF and one Liberty view per corner
=====================  =======================  =======================  ============================================

The lane tree is built by hand, so that the lane input registers stay within
the 1.0 ns minimum input delay, and the core tree by the tree builder with
leaves of 8. The SRAM clock pins are taken off the core tree before it is
built and tapped from it afterwards, about 0.45 ns ahead of the latest flop,
because the SRAM inputs need up to 1.38 ns of hold at the slow corner. After
the tree, the stage sets ``::clock_tree_built`` to 1, reads the functional SDC
again, and only then repairs timing, so the port delays count from the built
tree. Global routing reduces Metal2 by 0.65, Metal3 by 0.3 (about 0.5 over the
logic column) and the layers above by 0.15, and detailed routing starts only
when setup and hold are within 0.1 ns at global route.

The ECO stage extracts the routed partition at sign-off's RC corners and
reads each mode's own SDC on those wires, in a session per mode. The route
stage repairs hold in functional mode only, and shift mode times the core
control inputs against the mean ``scan_clk`` arrival over every port
register, which the lane tree pulls early, so the shift session repairs
hold first. The functional session then repairs load, fanout, setup and
hold with margins, because the routed wires read more load than the global
route's estimate. Each session that changes a cell routes every signal wire
again, and a session that finds nothing to repair passes the database on
unchanged. The stage's summaries are ``5_3_eco_shift.rpt`` and
``5_3_eco_func.rpt`` in the reports folder.

Antenna diodes
--------------

The kit's antenna rule sums, layer by layer, the metal that reaches a gate
without passing a diffusion, over the gate's area, against a limit of 200. A
driver or a diode counts only from the metal that joins it to the gate, so a
wire that climbs to Metal4 before it meets its driver leaves the metal below
Metal4 on the gate's side unprotected. ``check_antennas``, which antenna
repair and sign-off use, does not reckon a net so, and an SRAM's or a
partition's view carries no figures for the metal inside it; an SRAM's own
input wire takes up to 41% of the limit (``A_ADDR[7]``, by its LEF). ``flow/scripts/diodes.tcl`` therefore puts a ``sg13g2_antennanp``
beside every gate that such a wire reaches, once repair at global route has
finished and before antenna repair:

- every load of an input port;
- every SRAM input that logic drives, outside the SRAM's edge at the pin,
  past the placement halo;
- at the top, every partition input that logic drives, outside the
  partition's edge at the pin, past the placement halo;
- every load of a hardened block's output (an SRAM's read data, and at the
  top a partition's outputs).

The partition's own diode beside a load of its input port may stand far
from its gate (up to 83.6 um in run clean-9), and join the net only above
Metal4, the partitions' pin metal. The top's wire into the pin would then
count against that gate up to Metal4, so the top gives each partition input
a diode of its own on its side of the pin. Tied inputs of an SRAM or a
partition get none: each has its own tie cell beside the pin, whose
diffusion joins it on the lowest metals. Each diode carries the name of the
gate that it serves, and the procedure adds only what is missing, so the ECO
sessions of both levels call it again before they route, for the loads that
their buffers create. The route stages report how far each diode stands
from its gate once placed (``5_1_diodes.rpt``).

``make antenna-check`` (``flow/antenna.mk``) reads a level's GDS with a
strict copy of the kit's antenna deck, written at run time, in which a
diffusion counts only from the metal that joins it, and
``scripts/antenna_check.py`` fails on any gate that it reports. ``make
antenna-check-faults`` shows it failing on a gate joined to its diffusion only
on Metal4, which the kit's own deck passes, and on a run log cut short.

The views are written one corner to a session from the routed database,
extracted with the flow's rules at sign-off's RC for that corner (capacitance
times 1.12 at the slow corner and 0.88 at the fast one), and from an SDC
without driving cells. A session with several corners gives the fast view the
slow clock-to-output, and a driving cell on the clock port would count into
every arc. Each view also carries the shift mode: ``scan_clk`` is a clock of
its own, physically exclusive with the functional clocks, and the test
controls are free, so the block's shift-mode timing sees the partition's
latency behind its ``scan_clk`` pin.

Placed results
--------------

These figures come from the RTL with predictor order 2, at the slow corner
with 5% derates and the specified uncertainty. Clocks are still ideal, and
nothing has been routed.

=====================  ==========================================
Figure                 Value
=====================  ==========================================
synthesized cells      18,488 without ABC buffers
placed cells           23,599 (344,616 um2)
outline                1,007.04 x 1,738.80 um
utilization            52.0%
``core_clk`` WNS, TNS  +1.40 ns, 0 ns
``lane_clk`` WNS, TNS  +5.66 ns, 0 ns
=====================  ==========================================

The worst ``core_clk`` path is the SRAM read into the read data registers
(7.80 ns of the 8.08 ns arrival is the SRAM itself), followed by the
synchronized write pointer through the lane buffer's fill and the gate
reader into the accumulators (28 stages, 8.01 ns). The worst ``lane_clk``
figure is the 8.0 ns bound on ``core_rst_n``, and the worst lane register
path has 9.9 ns to spare.

Block flow
----------

``flow/fmc_top.mk`` takes the block through the same stages, and each of its
targets first brings the routed partition up to date with ``group-views``, so
the block is built on the routed partition's views. CI stops the partition at
placement, so its early check of the block synthesizes against the placed
partition's views (``group-abstract``) in ``build/fmc_top_early``.

=====================  =========================  =====================================
Target                 Script                     Contents
=====================  =========================  =====================================
``top-synth``          stock synthesis            partitions and FIFO SRAMs as black
                                                  boxes
``top-floorplan``      ``top_floorplan.tcl``      outline, partition row, FIFO SRAMs,
                                                  channel blockages
``top-pins``           ``top_pins.tcl``           lane pins under the partition pins,
                                                  frame pins north, the rest west
``top-pdn``            ``top_pdn.tcl``            TopMetal1 and TopMetal2 grid, joined
                                                  to the partitions' TopMetal1 pins
``top-place``          ``place.tcl``              placed and repaired for setup
``top-cts``            ``top_cts.tcl``            the top's tree, H-trees to the
                                                  partitions' clock pins, alignment
``top-route``          ``top_route.tcl``          channel wire drivers, global
                                                  route, repair, antenna diodes,
                                                  detailed route
``top-eco``            ``top_eco.tcl``            repair on the block's own
                                                  extraction, diodes, all wires
                                                  routed again
``top-eco-margin``     ``top_eco_margin.tcl``     drivers that miss a load or slew
                                                  limit at 1.1 times the slow
                                                  corner's capacitance upsized,
                                                  routed once more
``top-finish``         ``finish.tcl``             fill cells, netlist, DEF, GDS
=====================  =========================  =====================================

The row is four partitions with three channels of 39.84 um (the 40 um limit
rounded down to the track pitch) and 40.32 um at each end, and the strip above
it is 450 um. The partitions stand 40 um above the south edge, and the FIFO
SRAMs sit on either side of the die centre with 80 um between them, pins facing
south. With release 1.2's routed partition the die is 4,485.60 x 2,230.20 um.

The clock stage takes the four partitions' ``core_clk`` pins off the clock
net, lets the tree builder build the top's own tree, and then drives the pins
through an H-tree of ``sg13g2_buf_16`` from the clock mux (a trunk to the
middle of the row, a branch to each pair and one to each pin). ``scan_clk``
gets a second H-tree of its own to the partitions' ``scan_clk`` pins, and a
chain of buffers from its west-edge port to the mux, since the functional
constraints hold it low and placement leaves its net unbuffered. The top's
tree is then delayed, by delay cells and buffers between the mux and its
root, until its flops' mean arrival lies at the partition pins' arrival plus
the middle of the partition's own latency, less 0.08 ns. The stage reads
that latency from the slow view (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``core_clk``). The top's flops spread wider than
the partition's registers, so they are aimed a little early to keep the
block's skew, which runs from the partitions' SRAM clock pins to the top's
latest flops, inside 0.7 ns. Repair moves the arrivals again, so a last step adds buffers
at whichever root is early until the two agree within 0.05 ns. Last, a
probe clock on ``scan_clk`` with ``test_mode`` high gives the shift-mode
arrivals, and the scan H-tree (or, if the partitions come late, the mux's
scan input) is delayed until the partitions' core registers, read from the
view's ``scan_clk`` latency, sit on the top's flops within 0.05 ns.

The route stage drives each chain port's wire in a channel from one strong
buffer, because no cell may stand in a channel and repair would otherwise
put the wire's buffers far away. Each design repair is legalized at once,
with room to move a partition's width, because the legalizer inside hold
repair cannot reach a row from a buffer placed over a partition.

The ECO stage extracts the routed block and reads the wires at both of
sign-off's RC corners. Its first round puts a buffer beside each FIFO SRAM
input and read data output, and a delay cell ahead of each register port
output, and repairs slew, load, setup and hold with margins. The delay cells
give the register read data hold margin in shift mode, where the flat block
puts the port reference later than the block does. Between the setup and the
hold repair, every round also repairs hold in shift mode, with a probe clock
on ``scan_clk``, ``test_mode`` high and the lane clocks held low, to a margin
of 0.08 ns, since the flat block reads up to 0.05 ns less hold than the block
on the paths from the top's flops into the partitions. Each later round
reads the new wires, upsizes the buffers and inverters that still miss their
load or slew limit by the extracted load, repairs again, and routes every
signal wire again, until a round finds nothing to do or four rounds have run.
The database is written to ``build/fmc_top/eco`` straight after each route,
because extraction drops the router's patches. Each route moves other long
wires by a few percent, so a round can leave new misses on drivers that
stood just under their limit. The margin stage (``top-eco-margin``) reads
the ECO's database with the slow corner's capacitance raised by a tenth,
upsizes every buffer or inverter that then misses its load or slew limit,
and routes once more into ``build/fmc_top/eco_margin``; a database with
nothing to upsize passes through unchanged. Four sessions, one for each mode
and corner, then write the worst endpoints of that database as sign-off
times them, and ``make eco-timing`` compares them with the sign-off run.

Scan
----

Scan is inserted by two scripts inside the existing stages. The floorplan
stage runs ``scan_replace.tcl`` before the power grid, because the swap fails
once the grid is built. It replaces every flop by its scan twin of the same
name and nets and ties SCE to ``scan_en``, so the outline already counts the
scan area. The placement stage runs ``scan_stitch.tcl`` right after global
placement. It traces each flop's clock pin back to its clock mux to find the
flop's tree, splits each tree over its chains by location (``SCAN_CHAINS``
in the configuration) and connects SCD and ``scan_out``. A synchronizer's
first stage always sits directly ahead of the flop it feeds, so no chain ends
on one. No chain joins two trees, so no lockup latch is needed. The chains
are listed in ``reports/3_scan_chains.rpt``, and the placed netlist is written
to ``results/3_place.v``.

``make group-scan-sim`` shifts a marker and a random pattern through every
chain of the routed netlist (``final.v``) in Icarus and fails on a wrong
length or any mismatch. Every flop model also reports its scan enable at each
clock edge, and the simulation fails if any flop is clocked with its enable
low or has no scan input. The shift constraints rely on that: they drop hold
into the lane buffer's synchronizer first stages and from its storage to D
pins, because in shift mode no flop stores its D pin. ``make top-scan-sim``
shifts all 14 chains of the routed block. ``make group-scan-sim-faults``
swaps the scan inputs of two flops in a copy of the netlist, and then ties
one flop's scan enable low in another copy, and requires the simulation to
fail on each.

Release 1.1 ECO
---------------

Release 1.1 adds the keep-all setting as a functional ECO on the routed base
block, which has release 1.0's function. The base block's RTL and scripts
carry no part of the keep-all change, so ``make top-finish`` builds its
database. The RTL, bench and vector generator
changes are ``eco/eco1.patch``, which ``make eco1-src`` applies to a copy of
the sources in ``build/eco1/src`` before it builds that copy's vectors.
``make eco1`` builds the base block and then runs these stages on
``build/fmc_top/final.odb``, each with its own stamp in
``build/fmc_top_eco1/stamps``.

=================  ========================  =========================  ==========================================
Target             Script                    Result                     Contents
=================  ========================  =========================  ==========================================
``eco1-synth``     the block's synthesis     ``results/1_synth.v``      the patched top, synthesized as release
                                                                        1.0's was
``eco1-patch``     ``scripts/eco_patch.py``  ``objects/eco1_patch.tcl``  the gates in front of the changed
                                                                        registers that the routed logic lacks
``eco1-edit``      ``eco1_edit.tcl``         ``edit/5_2_route.odb``     new gates and scan flops, rewired
                                                                        registers, removal of the logic left
                                                                        without a load, placement, incremental
                                                                        route of the touched nets
``eco1-repair``    ``eco1_repair.tcl``       ``eco/5_2_route.odb``      repair rounds on the extracted wires, then
                                                                        endpoint reports of each mode and corner
``eco1-finish``    ``finish.tcl``,           ``final.odb``, ``.gds``    fill, netlist, DEF, GDS and the scan chain
                   ``eco1_chains.tcl``                                  report
=================  ========================  =========================  ==========================================

The patch generator simulates both netlists on the same random patterns,
with register outputs, input ports and macro outputs as free inputs. A gate
of the resynthesized logic is taken from the routed block when a routed net
has the same signature and depends on the same free inputs; only the other
gates are added. The registers whose next state the patch changes are named
in ``flow/fmc_top_eco1.mk``, and the sign-off equivalence check proves the
result against the resynthesized netlist.

The edit places each new cell at the middle of its drivers and loads, locks
every other cell while it legalizes, and keeps them locked through antenna
repair, so no cell of the base block moves. Each new scan flop, once placed
by its data, takes the clock leaf, reset and scan enable of the register
nearest to it whose leaf has room under the fanout limit of 8, follows that
register in its chain, and moves beside it: its clock wire stays as short as
the leaf's others and needs no antenna diode, which would count into the
leaf's fanout, and the repair rounds buffer its longer data wires. Only the nets
whose pins changed are routed again. The repair rounds use the procedures of
the block's ECO stage and keep every buffer of the start. A cell of the
start that a round resizes may not move: after legalization it goes back
to its place, at its new size where that fits between the start's cells
and else at its old size, kept from repair, and the new cells are
legalized around it. The rounds extract the wires
in a session of their own, because extraction in the routing session leaves
non-orthogonal segments behind that stop the next detailed route (DRT-1010).
