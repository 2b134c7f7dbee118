Scan shift simulation on the clock tree netlist
===============================================

No final netlist exists yet, so ``make scan-shift`` on its default input
stops at once::

    scan-shift: FAIL missing build/flow/final.v

The runs below used a netlist written from the clock tree database of
cts_sram_advance.rst into the build folder::

    SCAN_ODB=build/flow/cts.odb SCAN_NETLIST=build/scan/cts.v \
      openroad -threads 4 -no_init -no_splash -exit tests/scan/write_netlist.tcl

That database has no fill, tap or antenna cells. The netlist holds 68,102
instances with 5,383 scan flops and the two flops that stay off the chains
(the clear-done flag and the scan lock).

Clean netlist
-------------

The run was made with::

    make scan-shift NETLIST=build/scan/cts.v

The Verilator build took 164 s on 4 threads and the simulation under a
second. Before test mode the bench had loaded the key of
``tests/cases/small``, one segment had verified and held its first beat on
the bus with ``fw_ready`` low, and 20 words of the next segment had been
taken (``STATUS`` 000c0007). Every chain traced and flushed:

=======  ========  ========  =====  =========  ==========
Chains   Domain    Length    Flush  Key flops  Unloaded 1
=======  ========  ========  =====  =========  ==========
0 to 11  core_clk  358 each  PASS   2,351      0
12       core_clk  349       PASS   81         0
13, 14   cfg_clk   290, 289  PASS   0          0
15       hclk      159       PASS   0          0
=======  ========  ========  =====  =========  ==========

The first unload held 497 ones in 5,383 bits, none of them in the 1,920
flops of key material or the 512 flops of its first consumers, and none of
the 192 searched words appeared::

    scan-shift: key loader control, not counted: 13 flops, 2 unloaded 1: key_loader.state_q[0]$_DFF_PN1_, key_loader.state_q[3]$_DFF_PN0_
    scan-shift: PASS 16 chains flushed, 2432 flops of key material and its consumers unloaded 0, no key, round key, H or plaintext word in 5383 unloaded bits of build/scan/cts.v

The two key loader flops that unload 1 hold the sequencer's finished state.
They do not depend on the key, so they are not counted.

Bad inputs
----------

A scratch script in the build folder copied the netlist to
``build/scan/bad/cut_link.v`` and left the SCD pin of flop 150 of chain 7
(``keystream.j0_high_q[48]``) open. The run with
``tests/scan/run.sh build/scan/bad/cut_link.v`` failed with exit status 1.
The trace found the break, and the bench, run on the chain as traced, saw
the flush fail::

    trace: FAIL chain 7 broken after 150 flops: keystream.j0_high_q[44]$_DFFE_PN0P_ reaches no scan input or output gate
    trace: FAIL 208 scan flops are on no chain, first counter_mask[42]$_DFF_PN0_
    scan_shift_tb: ERROR at 33322.0 ns: chain 7 flush: 187 bits differ, first at shift cycle 150
    scan-shift: FAIL chain trace of build/scan/bad/cut_link.v

The bypass run, ``tests/scan/run.sh build/scan/cts.v +bypass_clear``,
holds the clear-done flop set while test mode is entered, so the secret
clear is skipped on the clean netlist. It failed with exit status 1 and 13
misses, among them::

    scan-shift: MISS 140 flops of key loader key register unloaded 1, first key[0]$_DFFE_PN0P_
    scan-shift: MISS 261 flops of keystream buffer unloaded 1, first keystream.gen_engine[0].entry_q[0]$_DFFE_PN0P_
    scan-shift: MISS 66 flops of E(K, J0) in the tag unit unloaded 1, first tag.mask_q[0]$_DFFE_PN0P_
    scan-shift: MISS register key unloads 8 words, first key word 0, key word 1, key word 2
    scan-shift: MISS register fw_data unloads 4 words, first plaintext beat 0 word 0, plaintext beat 0 word 1, plaintext beat 0 word 2
    scan-shift: FAIL 13 misses on build/scan/cts.v

Every key group held ones in that run, so each group's clear is exercised
by the clean run. No key word appeared in a chain's own unload, only in the
assembled registers, because placement scatters a register's bits over the
chains.

==============================  ===========  ==========  =====================================
Run                             Netlist      Exit        Result
==============================  ===========  ==========  =====================================
Clean                           cts.v        0           16 chains flushed, key material 0
Cut link                        cut_link.v   1           chain 7 broken, its flush fails
Clear bypassed                  cts.v        1           every key group unloads ones
==============================  ===========  ==========  =====================================

The trace alone was also run on three more copies: one core flop clocked
from a ``cfg_clk`` leaf, one core flop on the ``cfg_clk`` scan enable, and
one SCD pin moved to an earlier flop's output. It failed each copy with a
mixed domain, a wrong enable and a fork.

Frozen RTL
----------

The same run on the global-route netlist of the frozen RTL (commit 4586b66,
``build/pass2``), written with ``tests/scan/write_netlist.tcl``, passed::

    make scan-shift NETLIST=build/scan/frozen_grt.v

    scan-shift: PASS 16 chains flushed, 2432 flops of key material and its consumers unloaded 0, no key, round key, H or plaintext word in 5383 unloaded bits of build/scan/frozen_grt.v

That netlist has the two synchronizer stages of the scan lock, which stay
off the chains.

Not checked
-----------

The final netlist has not been simulated. Verilator runs two states with
zero delay, so shift timing and unknown values are not checked. One key,
one traffic point and a single scan entry were simulated, and test mode was
not left again.
