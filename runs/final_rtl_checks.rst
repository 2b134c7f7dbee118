Final revision RTL checks
=========================

The four-state reset check, the one-edge test-mode run and the RTL pin
watch compiled rtl/ alone, so the final revision's own checks in
``make signoff`` never ran them on the patched RTL. Each script now takes an
RTL folder as its first argument, rtl by default, and builds in a folder
named after it. The base keeps build/xprop, build/scanpulse and
build/pinwatch/rtl, and the patched copy builds in the subfolder
``build_final_rtl`` of each. ``tests/xprop/run.sh`` still hands any
plusargs after the folder to the simulator, and ``tests/pinwatch/run.sh``
still takes a netlist file in the same place.

The targets ``final-reset-x``, ``final-scan-pulse`` and ``final-pin-watch``
depend on ``final-rtl`` and run on build/final/rtl. They are listed in
``FINAL_OWN_CHECKS``, so ``make signoff`` runs them among the final
revision's own checks. Those checks run beside the final revision's
sign-off, which reads build/final/rtl, and every one of them calls
``final-rtl`` again. ``final-rtl`` therefore patches a copy in a folder of
its own and replaces build/final/rtl only when the two differ. A patch that
does not apply removes build/final/rtl, so that nothing runs on a stale
copy.

``make final-mutants`` runs the final revision's bench, coverage and
mutants at the base's bar::

    signoff run signoff/brume_final.toml --only lock,design,bench,coverage,mutants --out build/signoff/final_mutants

The output folder is its own because every signoff run empties its folder
first, and the full sign-off keeps its parasitics in
build/signoff/brume_final. ``FINAL_MUTANTS_JOBS`` sets ``-j``. ``make test``
and ``.ci/run`` now run the same fifteen steps in this order:
``model-test``, ``reset-x``, ``final-rtl``, ``final-reset-x``,
``reset-cross``, ``final-reset-cross``, ``mutants``,
``final-mutants``, ``scan-pulse``, ``final-scan-pulse``, ``pin-watch``,
``final-pin-watch``, ``flow-place``, ``early`` and ``check-floorplan``. In
CI, ``final-mutants`` starts in the background once ``mutants`` has ended,
on all cores but the four that placement takes, and its log
(build/ci/final-mutants.log) is printed and counted after the last step.

Results
-------

Every run used the RTL of the reset-crossing fix (the action register on
the core reset, and the pin registers without a reset), committed with this
record. ``eco/final.patch`` applied to it with two hunks offset by one
line. The mutant runs were ``signoff run`` with ``-j 3``, the base's with
``--out build/signoff/base_mutants_gate`` and the final revision's with the
target's folder. The times are wall times of fresh builds on this machine, with a
layout job running beside them. Run again with unchanged inputs, each
``make`` target took a second or less, since Verilator's make reuses the
object folder.

==================  ==========================  ==========================  ===============================
Check               Base (rtl)                  Final (build/final/rtl)     Bad input (copy of the final)
==================  ==========================  ==========================  ===============================
Reset check         pass, 465 cycles, 0 with    pass, 465 cycles, 0 with    fail, 465 of 465 cycles with
                    an unknown output, 0.6 s    an unknown output, 0.6 s    ``zeroize_req`` unknown, 0.6 s
One-edge test mode  pass, 0 of 47 phases        pass, 0 of 47 phases        fail, ``cfg_ready`` 1 after
                    failed, 13 s                failed, 18 s                ``test_mode`` fell, 14 s
RTL pin watch       pass, 0 SRAM reads, 0 of 4  pass, 0 SRAM reads, 0 of 4  fail, 24 SRAM reads in test
                    synchronizers differ, 15 s  synchronizers differ, 15 s  mode, 17 s
RTL pin watch       \-                          \-                          fail, 5 synchronizer outputs
                                                                            differ from their port, 16 s
Bench, coverage     partial, mutants open at    partial, mutants open at    not made, since the check is
and mutants, -j 3   25 of 30, 630 s             25 of 30, 599 s             the sign-off's own
==================  ==========================  ==========================  ===============================

Bad inputs
----------

Each bad input is a copy of build/final/rtl in a scratch folder under
build/, changed by one ``sed`` line or one patch. None is committed.

For the reset check, ``zeroize_q <= 1'b0;`` was deleted from the reset
branch in brume_slots.sv, which leaves the rollback latch without its
reset::

    tests/xprop/run.sh build/scratch_gate/bad_zeroize/rtl
    reset_x: ERROR cycle 41: cfg_ready 0 fuse_sense 0 fuse_shift 1 fw_valid 0 fw_last 0 zeroize_req x hreadyout 1 hresp 0 scan_out 0000
    reset_x: 465 core cycles checked, 465 with an unknown control output
    reset_x: 0 passed, 1 failed
    reset_x: FAIL on build/scratch_gate/bad_zeroize/rtl

The same deletion for ``rollback_q`` failed in the same way, since
``rollback_q`` feeds ``discard`` and so holds its own unknown value.

For the one-edge test-mode run, the scan lock stages in brume_input.sv
lost their set by ``test_mode``
(``always_ff @(posedge cfg_clk or posedge test_mode)`` became
``always_ff @(posedge cfg_clk)``). A pulse with no ``cfg_clk`` edge then
leaves the stages clear, and the port opens for two edges after
``test_mode`` falls::

    tests/scanpulse/run.sh build/scratch_gate/bad_lock_set/rtl
    scanpulse: ERROR phase 0, test_mode rose 0.100 ns after cfg_clk: cfg_ready is 1 at cfg_clk edge 1, 16.566 ns after test_mode rose, test_mode 0, word taken
    scanpulse: ERROR cfg_ready is high 33.2 ns after test_mode rose
    scanpulse: stopped after 12 errors
    scanpulse: FAIL the bench reported BENCH FAIL

For the pin watch, tests/faults/sram_enable_in_test.patch took
``test_mode`` out of the frame-address SRAM enable, and a second copy
dropped the test-mode bypass of brume_reset_sync.sv
(``assign rst_n_out = stage2_q;``)::

    tests/pinwatch/run.sh build/scratch_gate/bad_sram_enable/rtl
    scan: ERROR brume_tb.dut.staging.slot[0].frame_address.memory.memory_watch: SRAM read at 330255.574 ns with test_mode at 1
    scan: ERROR 24 SRAM reads in test mode
    pinwatch: FAIL the bench reported BENCH FAIL

    tests/pinwatch/run.sh build/scratch_gate/bad_reset_bypass/rtl
    scan: ERROR brume_tb.dut.core_reset.reset_watch: reset 0 with its port at 1 at 29894.185 ns in test mode
    scan: ERROR 5 reset synchronizer outputs differ from their port in test mode
    pinwatch: FAIL the bench reported BENCH FAIL

The same three scripts passed on build/final/rtl, through ``make
final-reset-x``, ``make final-scan-pulse`` and ``make final-pin-watch``
as well as directly. The reset check with ``+skip_reset=1`` still failed
on rtl, and a folder with no ``.sv`` file failed before compiling.
``final-rtl`` was seen to write a new folder, leave an equal one in place,
replace a folder with one stray line, and fail with exit status 2 on a
patch that does not apply.

Weaknesses and open items
-------------------------

The reset check sees a flop without a reset only when the unknown value
still reaches a control output from the 41st core cycle on, about 17
cycles after ``core_rst_n`` releases. A flop that holds its own value, such as
``zeroize_q``, is caught. A flop that is loaded afresh every cycle is not:
a copy with ``port_open_q`` left without its reset passed (465 cycles, 0
unknown).

Both mutant runs end in ``SIGNOFF PARTIAL`` with ``open: mutants`` and exit
status 0, not ``SIGNOFF OPEN``, because ``--only`` leaves checks out. The
final revision caught 25 of 30 (3 equivalent), with 80.0% over all modules
and 85.0% in control logic by the main bench alone, and the base 25 of 30
(4 equivalent). The survivors are 5, 16, 17, 22 and 23 in the final
revision and 4, 16, 17, 22 and 23 in the base, as the pending rows now
give. Two more runs of the same RTL in a fresh clone gave the same counts: the
base with ``-j 3`` and the final revision with ``-j 5``. The base's run in
CI (commit 2b5865a, default ``-j`` on five cores) caught 26 of 30, since
the command's analysis set survivor 23 (``ghash.last_q`` not reset) aside
there as changing only idle pins and drew mutant 34 in its place, which
was caught. The check then passed and reported the pending row as stale.
The analysis is one that the command's documentation says may not finish
on a large design, and in the other three runs it left 23 a survivor, so
the pending row stays. Survivor 16 is the ungated frame-address SRAM enable, which the pin watch
catches above.

Not run here: ``.ci/run`` as a whole and ``make test``, since both rebuild
the placement, and ``make signoff``. A copy of ``.ci/run`` with a stub
``make`` showed the thirteen steps of that time in order and counted a failing
background step. From the times above, the new steps add about 35 s in
line to the 1,280 s of the last CI run. The final revision's mutant run
took 599 s on three cores and was not timed on the cores that CI leaves
it, so whether it ends before placement does is not known. The netlist pin
watch of both revisions still builds in build/pinwatch/netlist, where the
final revision's run replaces the base's.
