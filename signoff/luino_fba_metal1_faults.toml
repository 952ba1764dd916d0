# Broken copies of luino_fba metal revision 1 that its bench must catch

# Each copy is damaged after make metal1-sources has written the patched
# sources. The grep stops the build when the edit did not take, so that a
# copy left whole is never counted as caught.

# Without frame_busy the idle bit rises once a frame's last write response
# is back, while its symbols still leave. The idle run reads STATUS through
# such a frame and fails on the first idle read before its last symbol.
[[fault]]
name  = "idle_without_frame_busy"
build = "make metal1-sources && sed -i 's/(!(frame_busy | memwr_busy))/(!memwr_busy)/' build/metal1/src/rtl/luino_fba.sv && grep -q '(!memwr_busy)' build/metal1/src/rtl/luino_fba.sv"
fails = "bench:run/test=idle"

# Without memwr_busy the idle bit rises at the last symbol although write
# responses are still due. The idle run holds every B response of a frame
# past its last symbol and expects STATUS 32'h3 meanwhile.
[[fault]]
name  = "idle_without_memwr_busy"
build = "make metal1-sources && sed -i 's/(!(frame_busy | memwr_busy))/(!frame_busy)/' build/metal1/src/rtl/luino_fba.sv && grep -q '(!frame_busy)' build/metal1/src/rtl/luino_fba.sv"
fails = "bench:run/test=idle"

# ID[7:0] left at release 1.2's 0x00 would let software take the changed
# block for the old one. Every run checks ID against 32'h4C46_0101.
[[fault]]
name  = "id_revision_unchanged"
build = "make metal1-sources && sed -i \"s/32'h4C46_0101/32'h4C46_0100/\" build/metal1/src/rtl/csr_target.sv && grep -q \"32'h4C46_0100\" build/metal1/src/rtl/csr_target.sv"
fails = "bench"
