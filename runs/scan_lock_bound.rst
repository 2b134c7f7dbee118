Scan lock bound on cfg_ready
============================

The global route of the committed flow (halves_tree_route.rst) showed one
setup miss outside the SRAM paths, on the scan lock's gate into
``cfg_ready``::

    Startpoint: test_control.scan_lock_noscan$_DFFE_PN0P_
    Endpoint: cfg_ready (output port clocked by cfg_clk)
    Path Group: path delay
       8.33    8.33   max_delay
      -7.50    0.83   output external delay
              -0.38   slack (VIOLATED)

The path crosses from ``core_clk`` to the port, so it fell under the
crossing bound of one core period, which leaves 0.83 ns after the port's
output delay. The lock is set only at a ``core_clk`` edge while
``test_mode`` already holds ``cfg_ready`` low, and it is cleared only by
the core reset, which clears ``cfg_ready_q`` at the same time. The gate
therefore never moves the pin. The functional SDC now bounds the only
``core_clk`` path to ``cfg_ready`` at two core periods (16.67 ns), so the
path keeps a bound as sign-off asks of a crossing, and the testbench
asserts what the bound rests on:

* at the core clock edge where its model of the lock sets, ``cfg_ready``
  must be low ("cfg_ready is high where the scan lock sets");
* 10 ps after the core reset falls with the lock set, ``cfg_ready`` must be
  low ("cfg_ready is high where the scan lock clears").

Bad inputs
----------

The bench was built by hand with Verilator from the README's command, on
the committed RTL and on two copies with one planted fault each, and run
with ``+test=scan`` (and the reset runs for the second fault):

==========================================  ==========  =======================================
RTL                                         Run         Result
==========================================  ==========  =======================================
As committed                                scan        BENCH PASS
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
