Cranefly-CDPC integration
=========================

Cranefly-CDPC is one subcarrier tile (cdpc_tile) of the transmitter DSP. It contains four instances of one hardened engine partition (cdpc_engine, instances ``u_eng_x0``, ``u_eng_x1``, ``u_eng_y0`` and ``u_eng_y1``) and the top logic in a strip along the south edge. The chip places 64 tiles, all of them from the same views. This note gives what the integrator needs beyond the port behaviour, which the interface note specifies. Figures name the run record in runs/ that they come from.

Hand-off views
--------------

Every file is built by make from a clean checkout, for both levels and both revisions: ``make handoff`` writes them and checks that each set is complete, and ``make signoff`` runs it. The slip revision (cdpc_tile-eco) changes only the top; its engines are the base's. Build paths are given relative to the checkout, and the views are in each folder's ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - cdpc_engine
     - cdpc_tile
     - cdpc_tile-eco
   * - database and GDS
     - ``build/engine/6_final.odb``, ``.gds``
     - ``build/tile/6_final.odb``, ``.gds``
     - ``build/tile_eco/6_final.odb``, ``.gds``
   * - abstract
     - ``cdpc_engine.lef``
     - ``cdpc_tile.lef``
     - ``cdpc_tile.lef``
   * - Liberty and SPEF
     - slow, typical and fast, each written in a session with its corner alone
     - the same
     - the same
   * - netlist
     - ``cdpc_engine.v``, from the final database
     - ``cdpc_tile.v``
     - ``cdpc_tile.v``
   * - SDC
     - ``cdpc_engine_func.sdc`` and ``cdpc_engine_shift.sdc``, written from the final database with the clocks propagated and ``scan_en`` (and at the top ``test_mode``) held at 0 in func and 1 in shift. Each port delay names a register's clock pin as its reference pin, the one nearest the mean arrival, so that the budget counts from the mean clock arrival as below
     - ``cdpc_tile_func.sdc``, ``cdpc_tile_shift.sdc``
     - the same
   * - pin order
     - ``doc/pins/cdpc_engine.csv``
     - ``doc/pins/cdpc_tile.csv``
     - the base's: the frozen table holds the slip revision's pins to the base

The slip revision of the top is built to ``build/tile_eco`` (see below). The engine is the same in both revisions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period (func)
     - Period (shift)
     - Domain
   * - clk
     - ``clk``
     - 1.0 ns (1.0 GHz)
     - 10 ns
     - engines, data path, read sequencer, output buffers, configuration
   * - ring_clk
     - ``ring_clk``
     - 8.0 ns (125 MHz)
     - 10 ns
     - ring node and its side of the configuration handshake

The two clocks are asynchronous to each other, and the tile has no other clock source. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with 5% OCV, signed off at SS (0.63 V, 100 C) and FF.

``clk`` enters in the middle of the south edge beside ``take``, and ``ring_clk`` is the southernmost pin of the west edge. Inside the top, each engine's clock pin has a BUFx12 of its own. On the top of runs/10 the four engine clock pins see edges of 11.4 to 12.1 ps at FF and arrive between 136.0 and 143.5 ps. The top's registers see a mean insertion delay of 448.1 ps at SS with a spread of 54.6 ps, and the engines' registers 459.8 ps, a spread of 70.8 ps across the levels (runs/10).

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous to assert. Each is released through a two-stage synchronizer (reset_sync) in its own domain, so the third rising edge after the pin rises is the first at which the ports sample. Flops behind the synchronizers take the reset synchronously, because no ASAP7 scan flop has an asynchronous reset, so the clock must run while a reset is applied. Inside the tile each reset pin is bounded to one core period and has no hold check.

At power-up we apply both resets with both clocks running. The testbench holds them for 24 core cycles, releases ``ring_rst_n`` and then ``rst_n``. Either order is allowed, because each reset alone is specified in the interface note. After the core reset the ring controller loads a coefficient table into the shadow, swaps it in through ``TABLE`` and writes the gains where they differ from unity. The hub starts a stream only after 512 idle cycles counted from the end of the core reset: the first symbol sampled at edge F + 512 or later, with none at edges F to F + 511, opens it, where F is the first edge at which the ports sample (the third after ``rst_n`` rises).

- A core reset alone returns configuration to unity gains and table 0 and sets ``core_reset`` in ``STATUS``. Coefficient memories keep their contents.
- A ring reset alone leaves configuration and traffic untouched.
- In test mode (``test_mode`` = 1) the synchronizers pass the reset pins straight through.

Port budgets
------------

Every tile port is registered next to its pin. A budget is the part of the period left outside the tile, and it counts from the mean clock arrival at the tile's port registers, not from the edge at the ``clk`` pin. The tile's own insertion delay (448.1 ps at SS, runs/10) is therefore not part of the budget, and the chip's clock tree must deliver the edge to the tile so that its port registers and the hub's registers are balanced. The chip is timed with the tile's Liberty views, whose arcs are far inside these budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the tile (func)
   * - ``sym_valid``, ``sym_x``, ``sym_y``
     - clk
     - input delay 450 ps
   * - ``take``, ``slip``
     - clk
     - input delay 400 ps
   * - ``smp_x0``, ``smp_x1``, ``smp_y0``, ``smp_y1``
     - clk
     - output delay 450 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - input and output delay 3.2 ns
   * - ``scan_in[0:18]``, ``scan_out[0:18]``, ``scan_en``, ``test_mode``
     - clk
     - 400 ps (40% of the period)
   * - ``scan_in[19]``, ``scan_out[19]``
     - ring_clk
     - 3.2 ns (40% of the period)
   * - the same ports in shift
     - their own
     - 40% of the 10 ns shift period

The engine's ports are internal to the tile. Each is registered inside the engine and at the top, and the period is split evenly, 500 ps on each side of the boundary for inputs and outputs, counted the same way.

Pins
----

Every pin is on one die edge, except the supply pins, which are straps on the top layer of each level. The pins are set by each level's floorplan and stay frozen through the slip ECO. The generated files list every pin shape with its edge, its order along the edge, its layer, its centre and its size in um. The order counts from 1, west to east on the north and south edges and on the top layer, south to north on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Level
     - North
     - East
     - South
     - West
     - Top layer
   * - cdpc_engine
     - 0
     - 0
     - 140 (M5)
     - 0
     - 25 VDD and 25 VSS straps (M5)
   * - cdpc_tile
     - 0
     - 9 (M4)
     - 165 (M5)
     - 13 (M4)
     - 100 VDD and 101 VSS straps (M9)

The engine's inputs lie toward the west and its outputs toward the east, with its scan pins at both ends. In the tile the sample pins are interleaved bit by bit in the hub's order (``smp_x0``, ``smp_y0``, ``smp_x1``, ``smp_y1`` for each bit) in the middle of the south edge, with ``take``, ``slip``, ``clk`` and ``rst_n`` among them and the symbol pins on both sides. Each engine's scan ports lie on the south edge below that engine. The ring enters at the west edge with ``ring_clk``, ``ring_rst_n`` and chain 19, and leaves at the east edge toward the next tile.

The files are written from the final databases by ``scripts/pin_order.tcl``::

    INPUT=build/engine/6_final.odb OUTPUT=doc/pins/cdpc_engine.csv \
        openroad -threads 1 -no_splash -exit scripts/pin_order.tcl

The script reads the database only. It stops without writing if a signal pin has no placed shape or lies inside the die, and ``tests/cases/pin_order_bad.tcl`` makes such a database from a copy.

Power grid and bumps
--------------------

The engine's grid has M1 rails and M2, M3 and M5 straps, with its supply pins on M5. The top adds M6 straps that land on the engines' M5 pins and an M7 to M9 mesh. The chip feeds the tile from micro-bumps on a 30 um checkerboard centred on the die, six rows of 17, which gives 51 bumps per rail, 42 um apart. The first row lies over the buffer bank, the tile's hot spot. ``signoff/cdpc_tile.bumps.toml`` holds their feed points, one every 2 um along each M9 strap under a bump's 16 um pad. It is generated from the top's grid by ``make bumps``, and the IR figures below assume exactly these bumps.

The specification's static IR limit of 3% per rail is shared between the levels, because their drops add: 0.5% to the engine and 2.5% to the top.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - cdpc_engine
     - 0.39%
     - 0.37%
     - 0.5%
     - release 1.4 (runs/21), sign-off IR check
   * - cdpc_tile
     - 1.66%
     - 2.08%
     - 2.5%
     - release 1.4 (runs/21), sign-off IR check
   * - sum, a bound
     - 2.05%
     - 2.45%
     - 3%
     -

In release 1.4 the engine draws 59.54 mW at TT on the sustained workload, 24.64 mW of it in its macros, and its standard-cell leakage at SS is 136.05 uW by ``make power``. The tile draws 314.33 mW, of which 298.30 mW are the engines and the buffer macros, and the slip revision 314.35 mW (runs/21). All power and IR figures are estimates (see Known limits).

Engine views in the top
-----------------------

The top is built and signed off on the routed engine's views, and the integrator gets the same views. Each corner's Liberty view and SPEF is written in a session with that corner alone, so that no other corner leaks into the arcs. The views are written without the SDC's port driver and output load, which the timing model would otherwise add into every arc on top of the load that the parent gives.

The timing model gives each output one clock-to-output arc, from the latest arrival, and the parent uses it for hold as well. The fast view's arcs are therefore moved to each output's earliest arrival, since hold binds at FF and setup there has over 350 ps to spare. The slow view keeps the latest arrival, so hold at SS on paths out of the engines rests on flat timing. Flat timing on runs/10 gives hold of +17.2 ps at SS and +1.9 ps at FF, where the top's own analysis, before the fast view's change, read +21.0 ps on the same path.

From release 1.2 the engine's final stage moves every cell with setup slack to spare to RVT, after extraction and before the views are written, so the views' arcs are those of the swapped engine: 93.3% of its cells are RVT, none SLVT, and its setup slack at SS is +20.4 ps against +107.3 ps in release 1.1 (runs/19). The clock network keeps its LVT buffers, and the engine's mean clock insertion delay at SS by the flow's final report moves from 269.8 to 271.4 ps. The port registers keep the budgets of 500 ps on each side of the boundary, which the engine's swaps were held to.

Every input pin of a view carries a transition limit: 60 ps on the clock pin, as sign-off allows at a register's clock pin, and 320 ps on each data pin, the kit's limit for the cells that it drives. The engine's arcs hold only for edges within these limits. The tile's own views are written in the same way.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - 0 to 15
     - clk
     - engines, four chains each, ``u_eng_x0`` first
   * - 16 to 18
     - clk
     - top
   * - 19
     - ring_clk
     - ring node and its side of the handshake

The top of runs/10 has 33,690 flops on 20 chains, the longest 1,926. No chain mixes clocks. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. ``scan_en`` is also the test enable of every clock gate, and ``test_mode`` passes both resets around their synchronizers. In func both must be held at 0.

The scan flops are SDFH cells, which have only an inverted output, so every flop inverts the shifted data and a chain of odd length inverts end to end. The ``inverts`` column of each level's scan chain report (``build/<level>/reports/scan_chains.rpt``) says which chains do, and the test patterns must follow it. The first stages of the three synchronizers between the domains are left out of the chains.

Revisions
---------

Both revisions ship. They have the same ports, pins, outline, engines and clock tree, and the same E, take latency, take schedule and symbol-to-sample latency.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Slip
   * - ``slip``
     - present and not read
     - read with ``take`` by the read sequencer
   * - database
     - ``build/tile/6_final.odb``
     - ``build/tile_eco/6_final.odb``
   * - sign-off configuration
     - ``signoff/cdpc_tile.toml``
     - ``signoff/cdpc_tile-eco.toml``
   * - change
     - none; carries 595 spare cells (plan, Spare cells)
     - a metal-only change on the base's spare cells: two spare scan flops carry ``slip_q`` and ``block_end``, spare gates compute the patched next states and a spare AO22 select in front of each changed register passes them when the slip term is high, a spare buffer takes the ``slip`` pin; no cell is added, removed, moved or resized (243 spares in release 1.4, runs/21)

In the base revision ``slip`` reaches no cell, so the hub may drive it or tie it low, and a take with ``slip`` high is an ordinary take. In the slip revision, a take with ``slip`` high discards one word and its tail add and serves the next. The hub must then keep the three rules of the interface note (section "Slip revision"):

- between 0 and 8 net slips outstanding at every edge
- no take served from block b before edge max(470, 462 + 64b), so the takes that reach the next block move into the frame's pause
- every stream ending with no slip outstanding

Making a metal-only change
--------------------------

From release 1.3 the slip revision is a metal-only change of the base: only metal and via layers differ from the base top, as for a late change once the base masks are made. A later metal-only change on this base is made the same way.

Inputs. The base top's final database, netlist and spare report (``build/tile/6_final.odb``, ``build/tile/6_final.v``, ``build/tile/reports/spares.rpt``), its synthesized netlist and scan chain report, its sign-off run's parasitics (``build/signoff/cdpc_tile/parasitics``), and the change as patches to the RTL and the bench in eco/. The make variables ``ECO_START``, ``ECO_START_NETLIST``, ``ECO_START_SYNTH``, ``ECO_START_SPARES``, ``ECO_START_CHAINS`` and ``ECO_START_SPEF`` name them, so a change can start from another base.

Target. ``make tile-eco`` builds the revision to ``build/tile_eco``; ``make build/signoff/cdpc_tile-eco.status`` signs it off and ``make eco-checks`` runs its own checks. The stages:

- The patches are applied to a copy of rtl/ and tb/, and the copy's top is synthesized as the base's was.
- ``eco/patch.py`` derives the patch. A register is changed when its next state in the new netlist reads a register that the base lacks. Each changed register gets a two-way select (AO22) at the highest net of the base's buffer tree that feeds only it: the base's next state when the select term is low, the patched function when it is high. The patched functions are mapped by Yosys and ABC onto the spare masters only, with the select term as the care set, and may read any net of the read sequencer or of its ports, so the base's own nets serve wherever they carry a needed function. A SAT proof compares the next state of every register of the patched base with the new netlist's; each counterexample joins the simulation patterns and the patch is derived again, and a patch that is not proved stops the make. No base cell is made dead, since each select keeps the base's next state as its low leg, so nothing is disconnected.
- ``eco/spare_patch.tcl`` assigns each patch cell to the free spare of its master nearest to the cells that drive its inputs (a select to the pins that it takes over, where a spare farther from the sequencer than those pins counts the overshoot, since the select's inputs come from the sequencer), connects it, and reads each base net from the copy of the net, through its buffers, whose driver is nearest, so that a long net is not routed again for one more load; the search stops at a buffer whose input a select takes over, since past it the net carries the patched value. Every patch net's slew is then judged on placement estimates, and one whose worst load reads over 60% of the kit's 320 ps limit gets spare buffers. Its loads are cut into groups of at most eight within 30 um along the strip, and each group gets a buffer of its own within 15 um of the driver and, when it lies over 60 um away, a second one within 15 um of it, the strongest free one first. Besides BUFx4 and BUFx2, a spare AND2x2 (both inputs on the net), OR2x2 (A), AO21x1 or AO22x1 (A1 and A2) serves as a buffer, its other inputs left on their tie-low net, because the cluster holds only 14 buffers. A spare is free while its output has no net (a flop: while its D pin is on its tie net). A new register is a spare flop, which keeps its clock leaf, scan enable and place in the chain; only its D pin changes. A changed or new register whose D pin falls under the routing stage's hold margin at FF, and under its slack before the patch, gets a spare BUFx2 in front of it, timed on the base's extracted parasitics with placement estimates for the new nets; the stage reports every used spare whose output slew is over 80% of the kit's limit. It stops if any cell was added, removed, moved or resized, or if a scan chain differs from the base's, flop by flop. It writes ``reports/eco.rpt``: the spares used, with their role, the spares left by cluster and master, and the nets to route.
- The touched nets (each net that gained or lost a pin) lose their wires and are routed in a scratch session with every other wire held, and their wires are spliced into the patched database, as below. The final stage runs without Vt swaps, since a swap changes a cell's master.
- ``make eco-checks`` runs the four-state simulation in slip mode, flat timing in both modes at SS and FF, the latency and trace scripts, the DRC windows of the used spares, and the patch's proof on a patch with one select's data inputs swapped, which must fail. Scan shift flushes every chain of the patched netlist in the base's order.

The sign-off configuration's frozen table holds ports, pins, pin order, outline, clock tree, placement and ``base_layers`` (the same cells in the same places, fill too: the check's test of a metal-only change) to the base, with no ``except`` entry, so that the counts of cells added, removed, moved and resized are all 0 and a rebuilt base needs no table renewed.

Spares that a later change may use are those that ``reports/eco.rpt`` lists as left. In release 1.4 they are 352 (runs/21): 249 in the sequencer's cluster (among them AO22x1 46, XOR2x1 25, OR2x2 17, XNOR2x1 17, AO21x1 16, AND2x2 15, INVx1 10, BUFx2 7 and SDFHx1 5, and no BUFx4), 98 in the site groups, and 5 at the ``slip`` pin (AND2x2 2, INVx1 2, SDFHx1 1). Each spare gate's inputs are on a tie cell of its own (``spare_tie_*``, net ``spare_low_*``); a used spare leaves its tie cell with no load, which the change keeps in place with no wire. Each site group of five (INV, NAND2, NOR2, AO22, BUFx2) serves a local fix: an added or inverted term, a two-way select, a hold or slew buffer. A register bit needs one of the spare flops, which lie only at the sequencer and at the ``slip`` pin.

Routing held. The scratch session reads the patched DEF, routes the touched nets globally, turns every other net into a special net without wires and its wire shapes near the touched nets into routing obstructions, and routes the touched nets in detail. A held net with a shape at a router marker, or within 1 um of a marker between routed nets that the router could not clear, joins the nets to route and the session runs again. The new wires are then spliced into the patched database, and the router's checker runs on the spliced design over the routed nets' region, where every wire is an ordinary one; a marker with a routed net or a cell in it that is found again on a box of its own frees the held nets in or near it in the same way. At most six scratch sessions run. Held as special wires, as in the first build of release 1.1 (runs/17), the shapes escaped the router's corner-spacing rule, and the spliced top then failed sign-off with 85 routing markers.

Known limits
------------

- The SRAM macros (fakeram7_128x64, fakeregfile_128x64, fakeregfile_64x64) have typical-only Liberty views, which the constraints derate twice as hard as the cells (0.90 and 1.10). Their power is the specification's 2 mW each, so every power and IR figure above is an estimate.
- The macros have no layout in the kit, so they are empty in both levels' GDS, and the chip's own macro layouts must be merged in.
- Hold at SS on the engines' outputs rests on flat timing, and the flat hold margin at FF is +0.6 ps in release 1.4 (runs/21).
- In shift, the timer passes no edge through a clock gate whose enable is held, so the engines' gated registers are not timed there (476 of 30,812 in flat timing, runs/10).
- The sign-off DRC run covers 191 of the top's 954 windows, and markers in the 19 rules that stock blocks also break are not judged (runs/12). The slip revision's new wires lie around the sequencer, where the command's routing check and lvs judge them over the whole die, and the 10 windows that hold its 243 used spares were all among those that the DRC deck checked (runs/21).
- The slip term lengthens the sequencer loop's worst path. At SS the loop has +275.1 ps on the slip top against +435.6 ps on the base top in release 1.4 (runs/21), since the slip revision's select of the +2 step sits inside the counters' increment and the patch's gates load its first nets.
- The ECO's scratch router holds the other wires as obstructions; a held net is freed when it has a shape within 0.05 um of a router marker, or within 1 um of a marker between routed nets, so the stage reroutes more nets than the markers name. The stage stops after six scratch sessions. Release 1.4 needed two, in which 10 router markers freed 12 held nets, and the frozen check counts 638 nets rerouted (runs/21).
- doc/releases.rst lists every release with the commit of its build and its run record.
