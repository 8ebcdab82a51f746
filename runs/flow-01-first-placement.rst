flow-01: first global placement of the full RTL
===============================================

The RTL at depth 3 was synthesized to LVT only and placed globally in the
345 x 69 um outline, with the macro row, the pin channels and the pin order
as planned. The first synthesis had mapped to RVT and SLVT as well (26% SLVT on
the throwaway floorplan netlist), so synthesis now excludes both and leaves
them to timing repair.

Synthesis and floorplan::

   synth: 42259 cells, 6384 um2 of cells, 4494 um2 of macros, 9688 flops, 56 clock gates
   synth: core at 46% is 23649 um2, 343.9 x 68.8 um at 5:1
   outline: frozen core 345.006 x 69.120 um, utilization 45.6%
   floorplan: 137 write and 73 read pins a copy, 283 nets a pair, channel 5.832 um
   scan: 16 chains, regions west 1 slot0 3 slot1 4 slot2 5 slot3 2, lengths 712 748 ... 458 148

The first CI check on this database found half of the copies off track: the
north copies' M4 pins sat between two M5 tracks (1,680 pin shapes), because
place_macro snaps only the pin layer's own direction. The macro plan now moves
each copy so that its pin edge lies on an M5 track. The same check found 7,286
supply pins of the placer's repair buffers unconnected, so the placement hook
now runs global_connect.

Timing with placement parasitics, sign-off's SDC view (scan_en held low),
before any buffering of long wires:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - slow
     - -23.0
     - -46
     - 8.8
   * - fast
     - 177.9
     - 0
     - -4.8

Both failing paths end on scan outputs in the functional mode: the last flop
of chains 13 and 14 sits in slot 3, about 300 um from its west-edge pin, and
the wire is not buffered yet. The worst path from a macro has 648 ps of slack
at this stage (u_slice_2.u_bank_0.u_macro to u_slice_2.u_read_0.rd_data[31]).

Global routing of this placement (M2 to M7, adjustment 0.25) had no overflow:
16.3% of the resources used, 384,938 um of wire.

The picture shows the staging flops of cores 3, 6 and 7 pulled about 60 um
west of their slots by the message bus, and slot 3 nearly empty. A second
placement with the target density at the uniform lower bound plus 0.05
(flow-02) spreads them.

Not checked in this run: timing after repair_design and detailed placement,
the clock tree, routing.
