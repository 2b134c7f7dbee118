Final revision RTL, first runs
==============================

The final revision's fault detection is written as eco/final.patch on the
frozen base RTL of commit 50a69d5 and applied by ``make final-rtl`` to a copy
in build/final/rtl. The patch changes nine files (``brume.sv``, the AES
engine, keystream, GHASH, tag, slots, key loader, input and input
sequencer) and leaves rtl/ as it is.

Bench
-----

``signoff run signoff/brume_final.toml --only design,bench`` on the patched
RTL of commit b56f62e::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 28 s
    figures: bench_port_bits_per_cycle=16.001 bench_verdict_cycles=17

A scratch build of the bench that watched the alarm register every cycle
found it never set in the twelve main runs and ``framecount`` (0 of 27,168
cycles in ``workload``, 0 of 2,286,475 in ``framecount``). The RTL bench does
no chain shifting.

Synthesis
---------

A synthesis of the patched RTL with the flow's synthesis settings, outside
the flow, gave 749,416 um2 of standard cells with synthesis buffers left
out, against 733,785 um2 for the base RTL synthesized the same way
(+15,631 um2, +2.1%), and 5,825 flip-flops against 5,388 (+437, the
specification estimates 438). ABC chose smaller drive strengths across the
whole design in that run, so the figure is uncertain: counted at each
cell's smallest drive, the increase is +39,968 um2 (+5.9%). Both are within
the 8% that the outline allows. Yosys merged the flops of each duplicated
pair until ``(* keep *)`` was put on both ``always_ff`` blocks.

A static timing probe of the synthesized netlist at slow, with an ideal
clock and no wire, put the key-expansion parity prediction at 7.32 ns
(0.82 ns of slack), the deepest new path, the state parity prediction at
6.32 ns and the round state at 5.46 ns.

Fault probe
-----------

A scratch bench forced one bit for one cycle during ``workload``, one run
each. Every fault set the check register one cycle later and ``ALARM``, the
rollback and ``zeroize_req`` two cycles later, with no beat of the segment
offered: engine 0 ``state_q`` bit 77 in round 5, engine 0 ``state_q`` bit 3
in the cycle after the final round with the gate closed, engine 0
``busy_q`` dropped in round 5, engine 0 ``final_q`` set while idle, GHASH
``product_q`` bit 9, and a slot code turned from filling to 0101. Two beats
of earlier, verified segments were offered after the flip in each run.

The project's fault-injection simulation, coverage, mutants, the
gate-level check and the layout of the final revision have not run.
