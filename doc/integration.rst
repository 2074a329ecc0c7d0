Integration notes
=================

These notes are for the chip team that places 72 Forestay-FEC engines. The port
behaviour is in the Forestay-FEC interface document and the timing budgets in
the specification, section Clocks, resets and modes.

Views
-----

The hand-off of each level is built by ``make`` from this repository and lands in
``build/``. Nothing below is committed.

.. list-table::
   :header-rows: 1

   * - view
     - window_proc
     - forestay_fec
   * - netlist
     - ``build/window_proc/final/window_proc.v``
     - ``build/forestay_fec/final/forestay_fec.v``
   * - abstract (LEF)
     - ``build/window_proc/views/window_proc.lef``
     - ``build/forestay_fec/views/forestay_fec.lef``
   * - timing (Liberty, slow, typical and fast)
     - ``build/window_proc/views/window_proc_*.lib``
     - ``build/forestay_fec/views/forestay_fec_*.lib``
   * - layout (GDS) and DEF
     - ``build/window_proc/final/``
     - ``build/forestay_fec/final/``
   * - parasitics (SPEF) and constraints (SDC)
     - from the sign-off run, ``build/signoff/window_proc/``
     - ``build/signoff/forestay_fec/``

The timing views are written one corner a session and from constraints without
the driving cells of the slow library, so that the fast view keeps the fast
clock-to-output times and no arc carries the clock port's driver.

Clocks and resets
-----------------

- ``clk`` (1.0 GHz) enters at the middle of the south edge and ``ring_clk``
  (100 MHz, asynchronous) beside it. The engine has its own clock tree from
  these pins, and the chip tree should deliver ``clk`` with the insertion delay
  that the top's Liberty view gives at its clock pin.
- ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronized
  inside. Hold ``rst_n`` low for at least 48 ``clk`` cycles and ``ring_rst_n``
  for at least 4 ``ring_clk`` cycles, with the clocks running.
- After a core reset the window holds erasures. To start a stream from a known
  zero state, write ``START`` = 1 and issue a flush with an apply (``CONTROL`` =
  3 at the top node) before the stream's first block.

Interfaces
----------

- LLR bus on the west edge: inputs arrive 400 ps after the clock at the engine's
  pins, and ``llr_ready`` must be taken by 450 ps. The capture registers sit at
  the input stage's north-east corner so that the north-edge revision of the
  demapper floorplan reaches them with port buffers and repeaters only.
- Decoded bus on the east edge: outputs valid 450 ps after the clock,
  ``dec_ready`` arriving by 400 ps.
- Ring ports on the south edge, 4 ns budgets on ``ring_clk``. The ring passes
  through the engine in eight ``ring_clk`` cycles, so engines can be chained.
- Scan: 19 chains, ``scan_en`` and ``test_mode`` high in shift. Chains 0 to 15
  are the processors' (four each, chain 4p + 3 on ``ring_clk``), 16 and 17 the
  top's ``clk`` chains, 18 its ``ring_clk`` chain. ``SDFH`` has only an inverted
  output, so a chain may invert its data; the chain lengths and inversions are
  given by the scan shift simulation of the routed netlist.

Power
-----

The top's M7 straps are the supply pins of the engine. They run upright at a
pitch of 2.7 um on each rail. Feed points are taken at the crossings of the M7
straps with the chip's M8 grid, which we assume has a line of each rail every
50 um, VDD at multiples of 50 um from the engine's origin and VSS half a pitch
further. The list of points is generated from the floorplan into the top's
sign-off configuration. The static IR drop budget of 3% a rail is split as
1.0% inside a partition and 2.0% in the top, measured at the workload's power
with those feed points.

The partition meets its share (0.92% on VDD). The top does not yet: with these
feed points the routed top dropped 3.46% on VDD and 3.22% on VSS at 704 mW,
most of it along the M7 straps between two M8 lines and in the partitions' M6
pins. We expect a chip grid with M8 lines closer than 50 um, or straps on M8
over the engine, to be needed for 2.0%; neither has been measured. A chip grid
with a wider pitch or another offset needs the top's drop to be measured again.

Late change
-----------

The demapper's floorplan revision moves the LLR bus to the north edge above
processors 0 and 1 and raises each core I/O delay by 100 ps. It is delivered as
a separate revision of the routed top only: port buffers move to the new pins
and repeaters are added in the north strip, at most 800 top instances, with the
partitions, the clock tree, the macros and the grid unchanged.
