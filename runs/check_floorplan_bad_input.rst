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
