Placement with the frame writer's output register gated
=======================================================

The CI run of commit 6b3b5af (``make test`` on a fresh clone) placed the
grown outline with a worst core_clk setup slack of -0.260 ns. The five worst
paths all ran from ``fw_ready`` to the output registers of the frame writer::

    path core_clk, not SRAM: -0.260 ns from fw_ready to fw_data[32]$_DFFE_PN0P_/D

After its 4.2 ns input budget, ``fw_ready`` still drove the load select of
160 output flops through a buffer tree. Commit a75ceb9 clocks those flops
through a clock gate of their own whose enable is the load, so ``fw_ready``
now reaches one gate enable. The CI run of that commit gave:

===================================  ===========  ===========
Figure                               6b3b5af      a75ceb9
===================================  ===========  ===========
Cells after placement                65,783       65,114
Cell area after placement (um2)      908,550      899,757
Worst core_clk setup (ns)            -0.260       -0.014
core_clk setup, SRAM reads (ns)      -0.110       -0.014
core_clk setup, other paths (ns)     -0.260       +0.155
Setup TNS (ns)                       -2.635       -0.300
Hold at SRAM inputs, ideal (ns)      -0.501       -0.513
Hold elsewhere, ideal (ns)           +0.198       +0.198
Overflow, 5 rounds                   10,949       10,626
Densest region, final estimate       80.4%        77.2%
Synthesized utilization              49.4%        49.4%
===================================  ===========  ===========

The worst paths are now SRAM reads, which the SRAM clock advance at the
clock tree is meant to clear, then ``fw_ready`` into the frame writer's
state at +0.155 ns. The whole CI run took 12 min 51 s. The picture is
place_output_gate.png.
