Integration notes
=================

These notes are for the chip team that places 72 Forestay-FEC engines. The port
behaviour is in the Forestay-FEC interface document and the timing budgets in
the specification, section Clocks, resets and modes.

Clocks and resets
-----------------

- ``clk`` (1.0 GHz) enters at the middle of the south edge and ``ring_clk``
  (100 MHz, asynchronous) beside it. The engine has its own clock tree from
  these pins, and the chip tree should deliver ``clk`` with the insertion delay
  that the top's Liberty view gives at its clock pin.
- ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronized
  inside. Hold ``rst_n`` low for at least 48 ``clk`` cycles and ``ring_rst_n``
  for at least 4 ``ring_clk`` cycles, with the clocks running. At power-up
  both resets must be low together, so each must fall before the other rises,
  in either order.
- After a core reset the window holds erasures. To start a stream from a known
  zero state, write ``START`` = 1 and, at least eight ``ring_clk`` cycles
  after ``rst_n`` rises, issue a flush with an apply (``CONTROL`` = 3 at the
  top node) before the stream's first block.

Interfaces
----------

- LLR bus on the west edge, with 400 ps outside the engine for the inputs and
  450 ps for ``llr_ready``, counted as under The two revisions below. The
  capture registers sit at the input stage's north-east corner so that the
  north-edge revision of the demapper floorplan reaches them with port buffers
  and repeaters only.
- Decoded bus on the east edge, with 450 ps outside the engine for the outputs
  and 400 ps for ``dec_ready``.
- Ring ports on the south edge, 4 ns budgets on ``ring_clk``. The ring passes
  through the engine in eight ``ring_clk`` cycles, so engines can be chained.
- Scan: 19 chains, ``scan_en`` and ``test_mode`` high in shift. Chains 0 to 15
  are the processors' (four each, chain 4p + 3 on ``ring_clk``), 16 and 17 the
  top's ``clk`` chains, 18 its ``ring_clk`` chain. ``SDFH`` has only an inverted
  output, so a chain may invert its data; the chain lengths and inversions are
  given by the scan shift simulation of the routed netlist.

Power
-----

The engine's supply pins are its M7 straps. They run upright across the whole
row in VDD and VSS pairs, 0.544 um wide with 0.072 um between the two straps of
a pair, and the pairs repeat every 2.736 um, a 60th of the partitions' pitch,
so that every partition has the same straps over it. A pair straddles the
middle of each partition, and one more pair stands halfway to the next on each
side. The end stages' memories have three M5 pairs of their own, centred on
each memory. The static IR drop budget of 3% a rail is split as 1.0% inside a
partition and 2.0% in the top, measured at the workload's power with ideal
supplies where the chip's grid lands on the M7 straps.

The chip must bring both rails to the engine on M8 lines across the M7 straps:

- a line of each rail every 50 um, VDD at multiples of 50 um from the engine's
  origin and VSS half a pitch further;
- each line at least 8.7 um of M8 wide, drawn as wires no wider than the kit's
  2 um;
- V7 arrays on every crossing of a line with an M7 strap of its rail.

The width follows from the current. One engine draws 1.005 A on each rail
(703.3 mW at 0.7 V) over 0.2083 mm², so 72 engines draw 72.3 A over 15.0 mm²,
or 4.8 A per mm². With a line of each rail every 50 um, every line collects
0.241 mA per um of its length. Fed from M9 straps of its rail every 50 um, a
line of width W in the kit's M8 (0.401 ohm per square) drops
0.241 mA/um x (50 um)^2 / 8 x 0.401 ohm / W = 30 mV um / W midway between two
straps. We leave the chip's M8 0.5% of the supply (3.5 mV), which needs W of
8.7 um. A single 2 um wire would drop 15 mV (2.2%) by itself.

A line lands its vias over the whole length of strap that it covers, so the
sign-off feeds every crossing over 8.7 um of strap, as 16 points 0.544 um
apart and centred on the line. ``make feeds`` writes them from the floorplan
into the top's sign-off configuration. A single point at each crossing would
stand for a line no wider than a strap, which would drop 55 mV in M8 alone.

.. list-table::
   :header-rows: 1

   * - feed model
     - VDD drop
     - VSS drop
   * - 8.7 um lines
     - 1.48%, 10.4 mV at an input stage clock buffer
     - 1.29%, 9.0 mV at an output stage clock buffer
   * - 2 um lines
     - 1.81%, 12.7 mV at an input stage memory
     - 1.61%, 11.3 mV at an input stage memory
   * - single points
     - 2.16%, 15.1 mV at the partitions
     - 1.81%, 12.7 mV at the partitions

These figures were measured at 703.4 to 703.5 mW on the routed top built with
this grid. The top meets its share with lines of one 2 um wire as well, but
not with single points. In run r21 the partition drops 0.63% (VDD) and
0.73% (VSS) against its 1.0%, and the top 1.47% and 1.28% at 715.6 mW. A chip grid with a wider pitch, another offset or lines narrower than 2 um needs
the top's drop to be measured again.

Late change
-----------

The demapper's floorplan revision moves the LLR bus to the north edge above
processors 0 and 1 and raises each core I/O delay by 100 ps. It is delivered as
a separate revision of the routed top, ``forestay_fec_north``, made by a
scripted ECO stage on the base's routed database. The LLR pins move to M5
tracks of the north edge in bit order, the ports' buffers move to the new pins
with repeaters along the north strip, the capture gates that the west pins had
drawn away from their registers move back beside them, and a few cells are
resized or given hold delay. The registers, the partitions, the clock tree, the
macros and the grid stay as they are. On the base of run r19 the ECO changed
755 instances (166 added, 314 resized and 550 moved, some of them both),
against at most 800. On the present base (run r23) the ECO changes 790
instances (32 added, 497 resized and 739 moved), and the revision signs off at
its own budgets with +3.5 ps of setup at SS on the LLR inputs; its list goes
with the hand-off. That margin was thin because the base's hold buffers at the
LLR capture registers lay on those paths, and the ECO may not take them out.
On release 1.1's base (commit ``f12c0c3``, run r25), whose hold
repair no longer pads those ends, the ECO changes 763 instances (238 added,
216 resized, 507 moved) and the revision signs off with +63.0 ps of setup at
SS on ``dec_ready`` and +79.5 ps on the LLR inputs.

Metal revision
--------------

Both levels carry spare cells, so that a late functional change can be made
in the metal layers alone. The first such change, ``STATUS[4]``
(``unsat_seen``, see the interface document), is delivered as the revision
``forestay_fec_a1`` of ``forestay_fec_north``: the same cells in the same
places, with 41 spare cells of the top rewired on M1 to M4 and every other
net's wiring and the clock tree as in the tapeout database. In
``forestay_fec`` and ``forestay_fec_north`` ``STATUS[4]`` reads 0. The
partition is the same in all three. The revision's hand-off holds the list
of spare cells that it uses, where they stand, and the comparison of its
wiring with the tapeout database's.

Hand-off views
--------------

``make handoff`` writes the hand-off of the partition ``window_proc``, the top
``forestay_fec`` and its revisions ``forestay_fec_north`` and
``forestay_fec_a1``, each into a folder
``build/handoff/LEVEL/`` of its own. None of it is committed. The layouts are
copied as they were signed off and are never rebuilt by this target, which
stops with the list of missing files when a level has not been built. Every
folder ends with ``manifest.txt``, a line a file with its SHA-256, its size in
bytes and its name.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/LEVEL/``
   * - routed database of the layout flow
     - ``LEVEL.odb``
   * - routed layout (DEF) and GDS
     - ``LEVEL.def``, ``LEVEL.gds``
   * - abstract (LEF)
     - ``LEVEL.lef``
   * - timing views (Liberty) at slow, typical and fast
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - routed netlist (Verilog)
     - ``LEVEL.v``
   * - parasitics (SPEF) at SS, TT and FF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
   * - constraints (SDC) of the modes
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
   * - timing reports, setup at SS and hold at FF
     - ``timing/MODE_slow_setup.rpt``, ``timing/MODE_fast_hold.rpt``
   * - instance list of the late change (revision only)
     - ``instances.csv``
   * - manifest
     - ``manifest.txt``

The GDS of the top holds the partition's GDS, and the macros are empty cells
in both. The DEF is given because other tools cannot read the layout flow's
database. The netlist leaves out the tap, fill and decap cells.

The partition's timing views and abstract are the ones that the top was built
and signed off with. The top and the revision write their own the same way,
one corner a session with only that corner's libraries and the partition's
view of that corner loaded, from the functional constraints without their
driving cells, so that the fast view keeps the fast clock-to-output times and
no arc carries the clock port's driver. The views are timed with an ideal
edge at ``clk``; their clock tree tables give the latency for the edge that
the chip brings, about 10 ps more at SS for an edge of 50 ps, and the top's
tree balances on that. The abstract closes every layer that
the level uses over its whole area, and its supply pins are the straps on its
top layer (M6 in the partition, M7 in the top). The partition leaves its M6
spine bands open for the top's routing.

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction under each corner's name. The constraints are those of the sign-off
as the setup session read them, with the clock tree built and propagated. They
need none of our scripts. Times are in ps and loads in fF, as in the kit's
Liberty. Each port budget is tied by ``-reference_pin`` to the register whose
clock arrival at SS was nearest the mean, so a tool that reads them must load
the netlist. The sign-off chooses that register again at each corner and may
take another one a few ps away.

Each report times one mode at one corner with the extracted parasitics, the
5% derates on cells and wires (10% on the macros that have a typical view
only) and the uncertainties of the constraints. A level with partitions reads
them by their Liberty views. The first lines give the worst slack, the total
negative slack, the failing endpoints and the drivers left without parasitics,
and a session stops when any driver that reaches another pin has none. The
reports come from the layout flow's own extraction and timer, which do not
read exactly as the sign-off does. On the layouts whose sign-off figures are
listed under Targets and results in the Forestay-FEC overview, functional
setup at SS was 14.9 ps lower in the partition and 17.1 ps lower in the top,
and hold at FF was 7.4 ps lower in the partition (on its output ports) and
2.5 ps higher in the top. The sign-off's figures govern.

The two revisions
~~~~~~~~~~~~~~~~~

The revision ``forestay_fec_north`` differs from ``forestay_fec`` only at the
LLR bus and in the core port budgets. Its partitions, clock tree, macros and
power grid are those of the base, and the late change's instance list is
``instances.csv``. A budget is the delay outside the engine, counted from the
mean clock arrival at the engine's registers. An input arrives that long after
the clock edge, and an output leaves that much of the cycle to the logic
outside.

.. list-table::
   :header-rows: 1

   * - ports
     - ``forestay_fec``
     - ``forestay_fec_north``
   * - LLR bus (``llr_data``, ``llr_valid``, ``llr_last``, ``llr_ready``)
     - west edge
     - north edge above ``u_proc0`` and ``u_proc1``, ``llr_data`` in bit order
   * - LLR inputs (``llr_data``, ``llr_valid``, ``llr_last``)
     - 400 ps
     - 500 ps
   * - ``llr_ready``
     - 450 ps
     - 550 ps
   * - decoded outputs (``dec_data``, ``dec_valid``, ``dec_last``)
     - 450 ps
     - 550 ps
   * - ``dec_ready``
     - 400 ps
     - 500 ps
   * - ring ports (``ring_clk``)
     - 4 ns
     - 4 ns

Chip grid for the IR figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static IR drop of both revisions is taken with the chip's M8 grid and the
feed points described in the section Power, in run r19. The revision
keeps the base's M7 straps, so the same feed points serve it. Another pitch or offset of the chip
grid needs both to be measured again.

.. list-table::
   :header-rows: 1

   * - revision
     - VDD drop
     - VSS drop
     - power
   * - ``forestay_fec``
     - 1.48%, 10.4 mV
     - 1.28%, 9.0 mV
     - 717.7 mW
   * - ``forestay_fec_north``
     - 1.48%, 10.4 mV
     - 1.28%, 9.0 mV
     - 718.4 mW
