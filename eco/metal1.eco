# ============================================================================
# metal1.eco : netlist change of metal revision 1
# ============================================================================
# STATUS[2] idle = !(frame_busy | memwr_busy), and ID[7:0] = 0x01. Each line
# is one change; the ECO applies them in order on release 1.2's database.

# Busy term beside u_sched/u_busy, from the flags' QN outputs
use        spare_c25_nand2_1  NAND2x1_ASAP7_75t_R
use        spare_c25_buf_0    BUFx8_ASAP7_75t_R
net        eco1_core_busy
net        eco1_core_busy_drive
disconnect spare_c25_nand2_1  A
disconnect spare_c25_nand2_1  B
disconnect spare_c25_buf_0    A
connect    spare_c25_nand2_1  A  u_sched/u_busy/_004_
connect    spare_c25_nand2_1  B  u_sched/u_busy/_002_
connect    spare_c25_nand2_1  Y  eco1_core_busy
connect    spare_c25_buf_0    A  eco1_core_busy
connect    spare_c25_buf_0    Y  eco1_core_busy_drive

# STATUS select and idle beside the read-data register
use        spare_c59_nand2_2  NAND2x1_ASAP7_75t_R
use        spare_c59_nor2_0   NOR2x1_ASAP7_75t_R
use        spare_c59_ao22_0   AO22x1_ASAP7_75t_R
net        eco1_status_select_n
net        eco1_status_idle
net        eco1_rdata_d2
disconnect spare_c59_nand2_2  A
disconnect spare_c59_nand2_2  B
disconnect spare_c59_nor2_0   A
disconnect spare_c59_nor2_0   B
disconnect spare_c59_ao22_0   A1
disconnect spare_c59_ao22_0   A2
disconnect spare_c59_ao22_0   B1
disconnect spare_c59_ao22_0   B2
connect    spare_c59_nand2_2  A  u_csr/u_target/_0973_
connect    spare_c59_nand2_2  B  u_csr/u_target/_0941_
connect    spare_c59_nand2_2  Y  eco1_status_select_n
connect    spare_c59_nor2_0   A  eco1_status_select_n
connect    spare_c59_nor2_0   B  eco1_core_busy_drive
connect    spare_c59_nor2_0   Y  eco1_status_idle

# csr_rdata[2] = old term | (STATUS selected & idle)
disconnect u_csr/u_target/csr_rdata[2]$_SDFF_PN0_  D
connect    spare_c59_ao22_0   A1 eco1_status_idle
connect    spare_c59_ao22_0   A2 eco1_status_idle
connect    spare_c59_ao22_0   B1 u_csr/u_target/_0370_
connect    spare_c59_ao22_0   B2 u_csr/u_target/_0370_
connect    spare_c59_ao22_0   Y  eco1_rdata_d2
connect    u_csr/u_target/csr_rdata[2]$_SDFF_PN0_  D  eco1_rdata_d2

# csr_rdata[0] = old term | ID selected
use        spare_c59_ao22_1   AO22x1_ASAP7_75t_R
net        eco1_rdata_d0
disconnect spare_c59_ao22_1   A1
disconnect spare_c59_ao22_1   A2
disconnect spare_c59_ao22_1   B1
disconnect spare_c59_ao22_1   B2
disconnect u_csr/u_target/csr_rdata[0]$_SDFF_PN0_  D
connect    spare_c59_ao22_1   A1 u_csr/u_target/_0432_
connect    spare_c59_ao22_1   A2 u_csr/u_target/_0432_
connect    spare_c59_ao22_1   B1 u_csr/u_target/_0372_
connect    spare_c59_ao22_1   B2 u_csr/u_target/_0372_
connect    spare_c59_ao22_1   Y  eco1_rdata_d0
connect    u_csr/u_target/csr_rdata[0]$_SDFF_PN0_  D  eco1_rdata_d0
