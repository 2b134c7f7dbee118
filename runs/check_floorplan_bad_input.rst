Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` was run on a copy of the two-engine placed
database that had four faults put in by hand: a row-2 SRAM mirrored to MX in
place, a NAND gate moved into the keep-out, ``fw_valid`` moved to the west
edge, and one scan flop's SCD pin disconnected. The copy was made by a
scratch script in the build folder, and the check was run on it with::

    FLOW_BUILD=build/flow NUM_ENGINES=2 CHECK_ODB=build/flow/bad/place_bad.odb \
      openroad -threads 8 -no_init -no_splash -exit scripts/check_floorplan.tcl

It failed with exit status 1 and found each fault::

    check: FAIL 1 instances lie in the keep-out, first _109447_
    check: FAIL 1 pins are misplaced: fw_valid is on the west edge, planned east
    check: FAIL staging bank: staging.slot\[1\].low.memory in row 2 is MX, planned R0
    check: FAIL chain 7 on core_clk ends after 146 flops without reaching its output gate
    check: FAIL 212 scan flops are on no chain, first abort_slot\[0\]$_DFFE_PN0P_
    check: 8 checks failed

The other three failures (utilization, region density and the renamed scan
lock register) are those of the unchanged database, which
place_two_engines.rst describes. The first copy changed only the SRAM's
orientation, which also moved its box, and the check then reported five bank
rows. The copy now keeps the box in place, so that the orientation alone is
wrong.

Pending items
-------------

The check now reads ``signoff/pending``. A failing item whose key has a row
there is printed as ``PEND`` and does not fail the run, and a row whose
items all pass fails it. A scratch script in the build folder moved one
NAND gate of the placed database of place_grown_outline.rst into the
keep-out, and the check ran on it with ``brume_region_density`` pending::

    FLOW_BUILD=build/flow NUM_ENGINES=2 CHECK_ODB=build/flow/pending_bad/place_bad.odb \
      openroad -threads 8 -no_init -no_splash -exit scripts/check_floorplan.tcl

It failed with exit status 1 on the unlisted item and held the listed one::

    check: PEND regions over 65.0% with the final revision's area: west column 68.4%, ...
    check: FAIL 1 instances lie in the keep-out, first _109108_
    check: 1 checks failed, 1 items pending

A second run on the unchanged database read a copy of the pending rows with
an extra row for ``brume_die``, whose item passes (``CHECK_PENDING`` names
the copy). It failed with exit status 1::

    check: FAIL brume_die stands in build/flow/pending_bad/pending_stale, but every item under it passes, so the row must go
