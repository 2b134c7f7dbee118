Fault injection of the final revision
=====================================

The fault-injection simulation of tests/faultinject ran on the final
revision's RTL (eco/final.patch on rtl/ of commit b6ed9c2, with the
tests/faultinject files of this run not yet committed) and on the netlist
written from the final layout's global route. Every figure below is from
commit b6ed9c2. Each run used one core, beside a layout job on the same
machine, so the times are those of a loaded machine.

Campaign on the RTL
-------------------

``make fault-inject`` with seed 1 flipped every bit of the 28 target
registers once in each of the four phases of segment A and once more in a
cycle in which the bit is live (the live pick), 10,430 single-bit upsets in
all. No target upset escaped::

    faultinject: targets: 10430 single-bit upsets, 6597 detected, 3833 in idle registers, 0 escaped
    faultinject: campaign PASS
    faultinject: 2821483 core cycles watched over the 13 runs
    faultinject: PASS

The golden run took 96 words and offered 12 beats. Segment A's window ran
from cycle 357 to 432: header and AAD 357 to 379, ciphertext 380 to 411,
tag 412 to 419 and the verdict window 420 to 432. From the flip to
``zeroize_req`` the alarm took 5.55 cycles on average and 36 at worst.

==========  ========  ========  =====  =======  ============
Phase       Injected  Detected  Idle   Escaped  Escaped, bad
==========  ========  ========  =====  =======  ============
header/AAD  2,086     1,035     1,051  0        119
ciphertext  2,086     1,457     629    0        0
tag         2,086     1,084     1,002  0        0
verdict     2,086     935       1,151  0        241
live pick   2,086     2,086     0      0        512
all         10,430    6,597     3,833  0        872
==========  ========  ========  =====  =======  ============

The last column is the run with disable_tag_pair.patch, described below.
By register, where an engine row gives engine 0 and then engine 1:

=============================  ============  ========  ========  =======  ============
Register                       Injected      Detected  Idle      Escaped  Escaped, bad
=============================  ============  ========  ========  =======  ============
engine ``state_q``             640, 640      415, 246  225, 394  0        0
engine ``state_parity_q``      80, 80        52, 35    28, 45    0        0
engine ``expansion_q``         1,280, 1,280  801, 510  479, 770  0        0
engine ``expansion_parity_q``  160, 160      93, 64    67, 96    0        0
engine ``round_q``             20, 20        12, 8     8, 12     0        0
engine ``round_inverse_q``     20, 20        12, 7     8, 13     0        0
engine ``busy_q``              5, 5          5, 5      0, 0      0        0
engine ``final_q``             5, 5          5, 5      0, 0      0        0
``key_q``                      1,280         1,280     0         0        0
``key_parity_q``               160           160       0         0        0
GHASH ``product_q``            640           640       0         0        0
GHASH ``product_parity_q``     5             5         0         0        0
GHASH ``operand_q``            640           640       0         0        0
GHASH ``operand_parity_q``     5             5         0         0        0
GHASH ``subkey_q``             640           640       0         0        0
GHASH ``subkey_parity_q``      80            80        0         0        0
tag ``digest_q``               640           151       489       0        151
tag ``expected_q``             640           293       347       0        293
tag ``digest_inverse_q``       640           142       498       0        142
tag ``expected_inverse_q``     640           286       354       0        286
=============================  ============  ========  ========  =======  ============

Every upset counted as idle ended with no effect (all twelve beats correct
and no rollback). None of them raised the alarm, as the specification
expects of a register that holds no work. 29 upsets of key expansion bytes 0
to 15 fell in the cycle after an engine's final round, in which those bytes
are not used again, and ended with no effect.

The tag operands are live only from their load to the verdict, so the
four phases found few of their bits live (6 of 128 bits of ``digest_q`` in
the header phase, 17 in the verdict window). The live pick flipped all 512
operand bits while live, and each ended in the alarm.

Figures
~~~~~~~

These do not decide the check. Classes are alarm, no effect, tag failure
without ``ALARM``, rollback without ``ALARM``, alarm after a beat, wrong
beat and stall.

==============================================  =====  =========  ========  ========  ==========  =====  =====
Runs                                            Alarm  No effect  Tag fail  Rollback  Late alarm  Wrong  Stall
==============================================  =====  =========  ========  ========  ==========  =====  =====
Tag control and counter registers, 1 bit (688)  137    547        4         0         0           0      0
Targets, 2 or 3 bits of one register (400)      179    197        24        0         0           0      0
Nets held for 1 to 4 cycles (400)               117    260        8         0         0           15     0
==============================================  =====  =========  ========  ========  ==========  =====  =====

The four tag failures of the first row are all GHASH's ``digest_valid_q``,
flipped to 1 in an idle cycle. It loads ``digest_q`` with a partial hash out
of turn while ``digest_inverse_q`` stays unloaded and not fresh, so A's
verdict comes early, both comparisons fail alike and the segment is rolled
back as a tag failure with ``zeroize_req``, not as an alarm. No beat of A is
offered. The specification's coverage
table lists the load enables among the detected registers, and its tag
section allows either a failed verdict or a disagreement. The 15 wrong beats
are all S-box outputs held in an engine, before the parity taps, which the
specification lists as not detected. Of the 8 tag failures from held nets,
7 are S-box outputs and 1 is the tag unit's shared XOR. The 24 multi-bit tag
failures are all in GHASH (12 in ``product_q``, 10 in ``operand_q``, 2 in
``subkey_q``), whose single parity bit misses an even-weight error. The log
does not give the weight of each.

Runs without faults
-------------------

The main bench with the check watcher bound in ran the twelve runs of
design_final.json and ``framecount`` on the RTL. Each ended with
``BENCH PASS`` and no cycle with a check set, 2,821,483 core cycles in all
(27,144 in ``workload``, 2,286,451 in ``framecount``).

Runs that must fail
-------------------

``make fault-inject-bad`` applies disable_tag_pair.patch, in which the
complemented comparison repeats the true one. It failed as it must, with
872 escapes, all in the four tag operands::

    faultinject: targets: 10430 single-bit upsets, 5725 detected, 3833 in idle registers, 872 escaped
    faultinject: FAIL 872 single-bit upsets of the targets escaped, see /var/cache/brume-fi/fi/bad_run/rtl
    faultinject: the run with tests/faultinject/disable_tag_pair.patch failed with escapes, as it must

An upset of ``digest_q`` or ``expected_q`` gave a tag failure without
``ALARM`` (151 and 293), and one of the complemented copies no effect at
all (142 and 286), since nothing compares them any more. The runs without
faults still passed with that patch, because it only removes a check.

false_round_check.patch makes the round control check take round 1 as idle.
Run with ``FAULTINJECT_CAMPAIGN=0``, every one of the 13 runs without faults
ended in ``BENCH FAIL`` with checks set (39,805 of 40,072 cycles in
``workload``)::

    faultinject: FAIL the campaign was skipped; 13 of 13 fault-free runs saw a check set or watched no cycle; 13 of 13 fault-free runs did not pass, see /var/cache/brume-fi/fi/false_round_run/rtl

Campaign on a netlist
---------------------

The routed netlist of the final layout was not yet written, so
``make fault-inject-netlist`` ran on the netlist written from the final
layout's global-route database (build/final/flow/grt_final.odb, scan chains
stitched), in /var/cache/brume-fi/grt_final.v. It has 71,454 cell
instances, and all 5,825 flops were found by the names of their registers.
The netlist's golden run matched the RTL's in every register bit of every
cycle of A's window. The full campaign ran, every bit in all four phases and
the live pick, and the single-bit and multi-bit tables are the RTL's to the
last count::

    faultinject: every register bit matches the RTL in each cycle of the window
    faultinject: targets: 10430 single-bit upsets, 6597 detected, 3833 in idle registers, 0 escaped
    faultinject: campaign PASS
    faultinject: 2821483 core cycles watched over the 13 runs
    faultinject: PASS

On the netlist the held nets are 400 cell outputs drawn from 8,471 cells
within three levels of the target flops' D pins. They gave 102 alarms and
298 runs with no effect, and no tag failure, wrong beat or stall. The four
``digest_valid_q`` tag failures appear as on the RTL. The thirteen runs
without faults on the netlist also passed with no cycle with a check set.

Run times
---------

============================  ==========  =====================
Step                          RTL         Netlist
============================  ==========  =====================
Injection bench build         185 s       209 s (RTL) and 772 s
Campaign (11,918 runs)        235 s       1,231 s
Watcher bench build           52 s        510 s
Thirteen runs without faults  42 s        367 s
Whole target                  7 min 42 s  51 min 33 s
============================  ==========  =====================

The RTL's watcher bench was reused by Verilator in the timed run, since its
sources had not changed since the first build of the folder (52 s). Of the
netlist's 367 s, ``framecount`` takes 302 s. ``make fault-inject-bad`` took
9 min 22 s and the false_round_check.patch run 1 min 21 s.

Commands
--------

::

    make -f Makefile -f tests/faultinject/faultinject.mk fault-inject \
      FINAL_BUILD=/var/cache/brume-fi/final FAULTINJECT_BUILD=/var/cache/brume-fi/fi
    make -f Makefile -f tests/faultinject/faultinject.mk fault-inject-bad \
      FINAL_BUILD=/var/cache/brume-fi/final FAULTINJECT_BUILD=/var/cache/brume-fi/fi
    FINAL_BUILD=/var/cache/brume-fi/final FAULTINJECT_BUILD=/var/cache/brume-fi/fi/false_round_run \
      FAULTINJECT_PATCH=tests/faultinject/false_round_check.patch FAULTINJECT_CAMPAIGN=0 tests/faultinject/run.sh
    make -f Makefile -f tests/faultinject/faultinject.mk fault-inject-netlist \
      NETLIST=/var/cache/brume-fi/grt_final.v FINAL_BUILD=/var/cache/brume-fi/final \
      FAULTINJECT_BUILD=/var/cache/brume-fi/fi

The Makefile does not include tests/faultinject/faultinject.mk yet, so the
targets were run with it given as a second makefile.

Not run
-------

- The routed netlist (build/final/flow/final.v), which was still being
  routed. The global-route netlist has the same flops and chains but not
  the routed stage's buffering and repair.
- The synthesized netlist with the files of this run.
- Seeds other than 1, cases other than small, and ``fw_ready`` held low
  during a campaign. Faults are put only into segment A's window.
- The slot codes, pass flags, verdict pointer, rollback latch and
  ``zeroize_q`` are not injected, and the delay to the alarm is not compared
  with the specification's cycle for each register.
- ``signoff``, and the Makefile's own targets, since the Makefile does not
  include faultinject.mk yet.
