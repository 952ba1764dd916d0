diff --git a/rtl/csr_target.sv b/rtl/csr_target.sv
--- a/rtl/csr_target.sv
+++ b/rtl/csr_target.sv
@@ -41,6 +41,7 @@ module csr_target (
 
   // Counters and status from the core side
   input  logic        link_up,
+  input  logic        core_idle,
   input  logic [31:0] frames_sent,
   input  logic [31:0] frames_lost,
   input  logic [31:0] read_errors,
@@ -68,7 +69,7 @@ module csr_target (
   localparam logic [9:0] REG_MODE_HI      = 10'h00E;
   localparam logic [9:0] REG_MODE_CMD     = 10'h00F;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C46_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C46_0101;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -313,7 +314,7 @@ module csr_target (
     case (read_offset)
       REG_ID           : read_value = ID_VALUE;
       REG_CTRL         : read_value = {31'd0, run};
-      REG_STATUS       : read_value = {30'd0, link_up, core_ok};
+      REG_STATUS       : read_value = {29'd0, core_idle, link_up, core_ok};
       REG_IRQ_STATUS   : read_value = {28'd0, irq_status};
       REG_IRQ_ENABLE   : read_value = {28'd0, irq_enable};
       REG_MEM_BASE     : read_value = {mem_base, 21'd0};
diff --git a/rtl/luino_fba.sv b/rtl/luino_fba.sv
--- a/rtl/luino_fba.sv
+++ b/rtl/luino_fba.sv
@@ -259,6 +259,7 @@ module luino_fba
     .cfg_done      (cfg_done),
     .cfg_rdata     (cfg_rdata),
     .noc_link_up   (link_up),
+    .core_idle     (!(frame_busy | memwr_busy)),
     .frames_sent   (frames_sent),
     .frames_lost   (frames_lost),
     .read_errors   (read_errors),
diff --git a/rtl/u_csr.sv b/rtl/u_csr.sv
--- a/rtl/u_csr.sv
+++ b/rtl/u_csr.sv
@@ -43,6 +43,7 @@ module u_csr (
 
   // Counters and status
   input  logic         noc_link_up,
+  input  logic         core_idle,
   input  logic [31:0]  frames_sent,
   input  logic [31:0]  frames_lost,
   input  logic [31:0]  read_errors,
@@ -96,6 +97,7 @@ module u_csr (
     .command_wdata      (cfg_wdata),
     .command_rdata      (cfg_rdata),
     .link_up            (link_up_held),
+    .core_idle          (core_idle),
     .frames_sent        (frames_sent_held),
     .frames_lost        (frames_lost_held),
     .read_errors        (read_errors_held),
