Synthesis mapping
=================

The flow maps with ABC's delay script at the SDC's clock period (1000 ps), with no adder map and with ``synth -noabc``,
so that ABC alone builds the arithmetic from plain gates. LVT and RVT cells are offered to ABC and SLVT is left to
timing repair after placement. In a trial mapping with all three flavours offered, ABC took SLVT for 47% of the
cells, against the specification's limit of 25%.

Multiplier mapping
------------------

The two-cycle multiplier (``svc_multiply``, 20 by 20 bits, between input and output registers) was synthesized alone
in three ways and timed at SS with no wire load. The stock full and half adder cells saved a third of the area but
left only 6 ps of slack before any wire, so the plain-gate mapping was kept.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - area (um2)
     - setup slack (ps)
   * - ABC, no adder map (kept)
     - 2,933
     - 375.9
     - 134.8
   * - Kogge-Stone carry, no adder map
     - 2,988
     - 367.5
     - 92.2
   * - Kogge-Stone carry, stock FAx1 and HAxp5 map
     - 2,541
     - 267.0
     - 5.8

Clock gates
-----------

Yosys ``clockgate`` puts an ICGx1 in front of every group of at least eight flops that share an enable. It
converted nothing while the flops were still word-level cells, so it runs after the fine-grained mapping. In the
first synthesis of the slice, five of the projector's gates had an enable that ABC later reduced to a tie-high
cell. OpenSTA passes no clock through a gate with a constant enable, so their flops were untimed and the flow's
constraint check stopped placement with 879 unconstrained endpoints::

    check_setup: unconstrained endpoint u_projector.operand_b[6][9]$_DFFE_PP_/SI
    Error: place.tcl, 15 check_setup: the constraints leave 879 items untimed

The scan step now removes such a gate and hangs its flops on the gate's clock::

    scan: 22444 flops swapped, 106 clock gates on scan_en, 5 gates with a tied enable removed
    check_setup: clean, 0 scan outputs left for stitching
