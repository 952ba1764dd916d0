diff --git a/model/frame_model.py b/model/frame_model.py
--- a/model/frame_model.py
+++ b/model/frame_model.py
@@ -23,7 +23,7 @@ CSR_MODE_LO      = 0x034
 CSR_MODE_HI      = 0x038
 CSR_MODE_CMD     = 0x03C
 
-ID_VALUE        = 0x4C46_0100
+ID_VALUE        = 0x4C46_0101
 MEM_BASE_MASK   = 0xFFE0_0000
 MODE_CMD_WRITE  = 1
 MODE_CMD_READ   = 2
