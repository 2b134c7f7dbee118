Scan lock into the port domain
==============================

The global route of the committed flow (halves_tree_route.rst) showed one
setup miss outside the SRAM paths, on the scan lock's gate into
``cfg_ready``::

    Startpoint: test_control.scan_lock_noscan$_DFFE_PN0P_
    Endpoint: cfg_ready (output port clocked by cfg_clk)
    Path Group: path delay
       8.33    8.33   max_delay
      -7.50    0.83   output external delay
              -0.38   slack (VIOLATED)

The path crosses from ``core_clk`` to the port, so it falls under the
crossing bound of one core period, which leaves 0.83 ns after the port's
output delay. A first fix bounded this one path at two core periods, with
the testbench asserting that ``cfg_ready`` is low wherever the lock
changes. With that bound the flow did not repair the path, and on the
global route of commit cdcfce7 it took 2.80 ns, 1.97 ns over the
one-period bound. The two-period bound also breaks the specification's
longest ``set_max_delay`` of 8.333 ns (``max_delay_ns`` of the limits), so
it was withdrawn.

Fix
---

The lock now crosses into ``cfg_clk`` through two stages in the input unit
(``lock_stage1_noscan``, ``lock_stage2_noscan``), reset by the port's own
synchronized reset and kept off the scan chains. The port clock runs in
test mode, so the stages hold the lock at scan exit while the port
registers still hold shifted values. ``cfg_ready`` is now
``cfg_ready_q && !test_mode && !lock_stage2_noscan``, all of the port
domain, and the SDC's crossing bound is one core period again. After a
port reset the stages take the lock again within two port clock edges,
before the port handshake can open the port.

The assertions stay in the testbench:

* at the core clock edge where its model of the lock sets, ``cfg_ready``
  must be low ("cfg_ready is high where the scan lock sets");
* 10 ps after the core reset falls with the lock set, ``cfg_ready`` must be
  low ("cfg_ready is high where the scan lock clears").

The bench, built by hand with Verilator from the README's command on commit
4586b66, passed the runs scan, resetalone, resetsweep, workload, startup,
resetmin (seed 1) and fastcfg. The input unit bench and the four-state
reset check passed.

Bad inputs
----------

The bench was built by hand with Verilator from the README's command, on
the RTL of commit 7af3597 (before the synchronizer) and on two copies with
one planted fault each, and run with ``+test=scan`` (and the reset runs for
the second fault):

==========================================  ==========  =======================================
RTL                                         Run         Result
==========================================  ==========  =======================================
Commit 7af3597                              scan        BENCH PASS
                                            resetalone  BENCH PASS
                                            resetsweep  BENCH PASS
                                            workload    BENCH PASS
``cfg_ready`` without the test_mode term    scan        BENCH FAIL, 3 errors "cfg_ready is high
                                                        where the scan lock sets"
``cfg_ready_q`` not cleared by core reset   scan        BENCH PASS
                                            resetalone  BENCH FAIL ("cfg_ready is high while a
                                                        port reset is asserted")
==========================================  ==========  =======================================

The assertion at the lock's set was seen to fail. The assertion at the
lock's clear was not: no run resets the core while the lock is set and
``cfg_ready_q`` is high, so the second fault is caught only by the older
check on reset. That assertion is listed as unexercised in the README.
