# Broken copies of luino_fba that its bench must catch

# Each copy is damaged after make sources has written the patched sources to
# build/src. The grep stops the build when the edit did not take, so that a
# copy left whole is never counted as caught.

# Without frame_busy the idle bit rises once a frame's last write response
# is back, while its symbols still leave. The idle run reads STATUS through
# such a frame and fails on the first idle read before its last symbol.
[[fault]]
name  = "idle_without_frame_busy"
build = "make sources && sed -i 's/(!(frame_busy | memwr_busy))/(!memwr_busy)/' build/src/rtl/luino_fba.sv && grep -q '(!memwr_busy)' build/src/rtl/luino_fba.sv"
fails = "bench:run/test=idle"

# Without memwr_busy the idle bit rises at the last symbol although write
# responses are still due. The idle run holds every B response of a frame
# past its last symbol and expects STATUS 32'h3 meanwhile.
[[fault]]
name  = "idle_without_memwr_busy"
build = "make sources && sed -i 's/(!(frame_busy | memwr_busy))/(!frame_busy)/' build/src/rtl/luino_fba.sv && grep -q '(!frame_busy)' build/src/rtl/luino_fba.sv"
fails = "bench:run/test=idle"

# ID left at release 1.2's 32'h4C46_0100 would let software take the
# changed block for the old one. Every run checks ID against 32'h4C46_0200.
[[fault]]
name  = "id_revision_unchanged"
build = "make sources && sed -i \"s/32'h4C46_0200/32'h4C46_0100/\" build/src/rtl/csr_target.sv && grep -q \"32'h4C46_0100\" build/src/rtl/csr_target.sv"
fails = "bench"

# The header generators and the rotation of the stored state put back to
# release 1.2's taps, which are not those of GB 20600-2006. The symbol
# checker tests every header chip against the standard's recurrence, and
# the modes run has headers of all three lengths.
[[fault]]
name  = "pn_taps_of_release_1_2"
build = '''make sources && sed -i -e 's/state\[0\] ^ state\[2\] ^ state\[3\] ^ state\[7\]/state[0] ^ state[2] ^ state[3] ^ state[4]/' -e 's/HDR_PN595: feedback = state\[0\] ^ state\[7\]/HDR_PN595: feedback = state[0] ^ state[3]/' -e 's/feedback = state\[0\] ^ state\[1\] ^ state\[2\] ^ state\[7\]/feedback = state[0] ^ state[4]/' build/src/rtl/frame_header.sv && sed -i -e 's/pn420_state\[3\] ^ pn420_state\[7\]/pn420_state[3] ^ pn420_state[4]/' -e 's/pn945_state\[0\] ^ pn945_state\[1\] ^ pn945_state\[2\] ^ pn945_state\[7\]/pn945_state[0] ^ pn945_state[4]/' build/src/rtl/u_sched.sv && ! grep -q 'state\[7\]' build/src/rtl/frame_header.sv && ! grep -q '_state\[7\]' build/src/rtl/u_sched.sv'''
fails = "bench:run/test=modes"

# Without the guard a stored state that is 0 at the header's width starts a
# constant header. The modes run drives one channel with rotation through
# the 13 headers that leave a stored 9'h100, and its next PN420 header must
# start from 8'hFF.
[[fault]]
name  = "pn_zero_start_unguarded"
build = '''make sources && sed -i -e "s/(pn_current\[7:0\] == 8'd0) ? 8'hFF : //" -e "s/(pn_current\[8:0\] == 9'd0) ? 9'h1FF : //" build/src/rtl/u_sched.sv && grep -q 'assign pn420_state = pn_current\[7:0\];' build/src/rtl/u_sched.sv && grep -q 'assign pn945_state = pn_current\[8:0\];' build/src/rtl/u_sched.sv'''
fails = "bench:run/test=modes"

# A window base that follows MEM_BASE at all times moves the frames in
# flight to the windows from address 0 when a cfg reset clears the register.
# The reset_cfg run checks every AW and AR against the windows of the frames
# open at two cfg resets, and their symbols against the same frames without
# the resets.
[[fault]]
name  = "window_base_follows_register"
build = "make sources && sed -i \"s/if (core_idle \\& !frame_opening) begin/if (1'b1) begin/\" build/src/rtl/csr_core.sv && grep -q \"if (1'b1) begin\" build/src/rtl/csr_core.sv"
fails = "bench:run/test=reset_cfg,case=live"

# A copy that takes MEM_BASE at every idle edge, also while a frame is being
# opened, gives a frame that opens just after a cfg reset the cleared base.
# The reset_cfg run puts ticks in the cycles around a cfg reset's fall and
# checks every AW and AR against the window under the base before it.
[[fault]]
name  = "window_base_taken_at_open"
build = "make sources && sed -i 's/if (core_idle \\& !frame_opening) begin/if (core_idle) begin/' build/src/rtl/csr_core.sv && grep -q 'if (core_idle) begin' build/src/rtl/csr_core.sv"
fails = "bench:run/test=reset_cfg,case=live"

# Without the noc reset gate STATUS[1] stays 1 while noc_rst_n is held low.
# The reset_noc run holds it low with no frame in flight and expects STATUS
# 32'h5 until the handshake after the release has ended.
[[fault]]
name  = "link_up_without_noc_reset"
build = "make sources && sed -i 's/(link_up & !noc_rst_core)/(link_up)/' build/src/rtl/luino_fba.sv && grep -q '.noc_link_up   (link_up),' build/src/rtl/luino_fba.sv"
fails = "bench:run/test=reset_noc,case=live"
