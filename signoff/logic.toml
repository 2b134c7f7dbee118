# Brume-CFG structure and crossing entries

# AHB-Lite response
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "The register file completes every transfer with zero wait states and an OKAY response, also during reset, so hreadyout is tied to 1 and hresp to 0."

# AHB-Lite inputs that carry nothing
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize"]
reason = "Registers are 32 bits at word addresses and only word transfers are supported, so the byte address and the transfer size are not decoded."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "A transfer is taken when htrans[1] is 1, so NONSEQ and SEQ are handled alike, and IDLE and BUSY both get the OKAY response with no action."

[[allow]]
what = "unread_input"
names = ["hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CONTROL is the only writable register and has just two action bits (ROLLBACK and CLEAR_COUNTS), so write data bits 31 to 2 are never stored."

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["input_unit.fifo.write_gray_q", "input_unit.fifo.release_gray_q"]
modes = ["func"]
stages = 2
reason = "Each FIFO pointer crosses as a Gray count, which changes one bit a word, through a two-stage synchronizer on the reading side's clock. The pointers are cleared only after both sides of the port have stopped using them."

# Port reset handshake and port state
[[crossing]]
scheme = "synchroniser"
from = ["input_unit.cfg_handshake.stop", "input_unit.cfg_clear", "input_unit.core_handshake.stop", "input_unit.core_clear"]
modes = ["func"]
stages = 2
reason = "Each side of the port sends its stop and clear levels to the other side through a two-stage synchronizer, and the handshake acts on a change only when two samples agree."

[[crossing]]
scheme = "synchroniser"
from = ["input_unit.port_open"]
modes = ["func"]
stages = 2
reason = "The core's port-open level (key and H ready, no rollback, no scan lock) reaches the port side's cfg_ready register only through a two-stage synchronizer."

# Control requests and status snapshot handshakes
[[crossing]]
scheme = "synchroniser"
from = ["control_sync.request_core_sync.d"]
modes = ["func"]
stages = 3
reason = "Each CONTROL action crosses into core_clk as a toggle, one bit for each action, through a synchronizer of three stages. The third stage holds a toggle that hresetn cleared at once back until the request reset, which asserts only at core_clk edges, has cleared the detector too. A new write of an action merges with one still in flight."

[[crossing]]
scheme = "synchroniser"
from = ["control_sync.request_ack_hclk_sync.d"]
modes = ["func"]
stages = 2
reason = "The acknowledge of each CONTROL action toggles back into hclk through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["control_sync.snapshot_hclk_sync.d", "control_sync.snapshot_ack_core_sync.d"]
modes = ["func"]
stages = 2
reason = "The snapshot load toggle crosses into hclk and its acknowledge crosses back into core_clk, each through a two-stage synchronizer."

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.stage1_q", "core_reset.stage2_q", "input_unit.core_reset_synchronizer.stage1_q", "input_unit.core_reset_synchronizer.stage2_q"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through a two-flop reset synchronizer in each domain that it resets: on core_clk for the core, and on cfg_clk for cfg_ready_q, which closes the port while the core is in reset. On assertion, the registers it clears reach no register of another reset domain whose value outlives the reset: the control crossing's action register is reset with them, the FIFO release pointer and the data path registers without reset are cleared again by the port's reset handshake or reloaded before use, a status snapshot taken at that moment is renewed within the snapshot age, which is shorter than the reset's minimum length, and cfg_ready only falls, so the valid pin register, which samples it, takes no word that the host did not see accepted and settles within a full cfg_clk cycle before the FIFO write."

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["input_unit.cfg_reset_synchronizer.stage1_q", "input_unit.cfg_reset_synchronizer.stage2_q"]
modes = ["func"]
reason = "cfg_rst_n is asserted asynchronously and released through the two-flop reset synchronizer on cfg_clk. On assertion it clears cfg_ready at once, while the FIFO's only write controls are the pin registers, which have no reset, so a word taken before the reset is written whole at the next edge. The take condition that the valid pin register samples only falls under the reset, so it takes no word that the host did not see accepted and settles within a full cfg_clk cycle. The pointer clear can pulse only while the core side has stopped popping, and the reset handshake repeats it before either side runs."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["control_sync.core_half_reset.stage1_q", "control_sync.core_half_reset.stage2_q", "control_sync.request_reset.stage1_q"]
modes = ["func"]
reason = "hresetn is asserted and released synchronously to hclk by the AHB system and resets the hclk logic directly. It enters the core half of the control crossing through two synchronizers on core_clk. The snapshot registers take it at once and are captured only by hclk registers, which hresetn clears at the same moment. The request synchronizer, its third stage and the detector take it through a synchronizer whose two stages sample it as data, so they clear only just after a core_clk edge. The action register, which core_rst_n alone resets, samples the detector, so its input changes only at core_clk edges and an action is taken whole or not at all."

# Held data
[[crossing]]
scheme = "qualified"
from = ["control_sync.snapshot_bus_q"]
modes = ["func"]
reason = "The snapshot bus is loaded only when the load toggle equals its returned acknowledge and is then held until hclk acknowledges it. The hclk side captures it only when the synchronized toggle changes."

[[crossing]]
scheme = "qualified"
from = ["input_unit.fifo.memory_q"]
modes = ["func"]
reason = "A FIFO word is written before the write pointer moves past it, and the core reads it only at read pointers behind the synchronized write pointer. The word is not overwritten until its release crosses back through the release pointer synchronizer."

# Scan lock
[[crossing]]
scheme = "synchroniser"
from = ["test_control.scan_lock_noscan"]
to = ["input_unit.lock_stage1_noscan"]
modes = ["func", "shift"]
stages = 2
reason = "The scan lock holds the port closed through a two-stage synchronizer on cfg_clk until core_rst_n clears it. test_mode sets both stages, so the port is closed from scan entry. The stages stay off the scan chains, so that they still hold the lock at scan exit while the port registers hold shifted values."

# Scan shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "hresetn"]
modes = ["shift"]
reason = "In test mode every reset synchronizer passes its reset port straight to the flip-flops, so the tester controls each reset directly and holds it inactive while the chains shift."

[[crossing]]
scheme = "other"
from = ["input_unit.fifo.write_gray_q", "input_unit.fifo.memory_q", "input_unit.cfg_handshake.stop", "input_unit.cfg_clear", "control_sync.request_core_sync.d", "control_sync.snapshot_ack_core_sync.d"]
modes = ["shift"]
reason = "The core chains' scan enable also needs the secret-clear flag, which case analysis cannot hold, so functional inputs of core_clk flip-flops still look live in shift. The flag is set by the first core_clk edge in test mode, and from then on every core_clk scan flip-flop takes its chain input, so no functional value crosses while the chains shift."
