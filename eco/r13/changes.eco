# ----------------------------------------------------------------------
# changes.eco
# Metal revision 1: ERR_IRQ_EN and REVISION
# ----------------------------------------------------------------------

# Nets of the release 1.2 netlist that the change reads. Their functions
# were found by simulating the netlist (r = the register file's reset):
#   u_regs._1197_  !(write_go & select_ctrl & write_strobe_q[0])
#   u_regs._0462_  write_data_q[3]
#   net5245        !r
#   u_regs._1085_  select_ctrl        u_regs._1086_  !select_ctrl
#   u_regs._0822_  read_go & !r
#   u_regs._0477_  addr_q[3]          u_regs._0423_  !addr_q[2]
#   u_regs._0493_  addr_q[1:0] == 0   u_regs._0492_  addr_q[11:8] == 0
#   u_regs._0618_  addr_q[7:4] == 5
#   u_regs._1730_  third input of the AND3 whose output is high for an
#                  address outside the map (it drives both SLVERR bits)
#   u_regs._2093_, u_regs._1738_, u_regs._1498_
#                  D of axi_err, cfg_err and abort (next value and !r)
#   u_regs._1201_  irq_en_next, the gating term of irq's D, which is
#                  irq_en_next & (the OR of the four flags' D)
# Nets whose release wiring reaches M5 or above are neither cut nor given
# a load, so that the masks above M4 stay those of release 1.2.
#   u_regs._2175_, u_regs._2176_, u_regs._2199_, u_regs._2177_
#                  D of rdata_q[0] to rdata_q[3]

# ERR_IRQ_EN, held inverted by a spare flop on the register gate
gate err_write      INV      A=u_regs._1197_ Y=r13_ctrl_write
gate err_next       AO22     A1=r13_ctrl_write A2=u_regs._0462_ B1=u_regs._1197_ B2=r13_err_irq_en Y=r13_err_irq_en_next
gate err_d          NAND2    A=net5245 B=r13_err_irq_en_next Y=r13_err_irq_en_d
gate err_flop       SCANFLOP clock=u_regs.u_reg_cg.u_icg D=r13_err_irq_en_d QN=r13_err_irq_en

# irq gains ERR_IRQ_EN & (AXI_ERR | CFG_ERR | ABORT), from next values.
# The gating term becomes irq_en_next | err_irq_en_next & error, which the
# four-flag OR that it meets in irq's D already contains.
gate irq_axi_cfg    NOR2     A=u_regs._2093_ B=u_regs._1738_ Y=r13_no_axi_cfg
gate irq_abort      INV      A=u_regs._1498_ Y=r13_no_abort
gate irq_error      NAND2    A=r13_no_axi_cfg B=r13_no_abort Y=r13_error_next
gate irq_merge      AOI21    A1=r13_err_irq_en_next A2=r13_error_next B=u_regs._1201_ Y=r13_irq_gate_n
gate irq_gate       INV      A=r13_irq_gate_n Y=r13_irq_gate
connect u_regs._4237_/A1 r13_irq_gate
connect u_regs._4237_/B1 r13_irq_gate

# REVISION decode, and 0x058 taken into the map for both responses
gate rev_low_a      NAND2    A=u_regs._0477_ B=u_regs._0423_ Y=r13_revision_low_a_n
gate rev_low_b      NAND2    A=u_regs._0493_ B=u_regs._0492_ Y=r13_revision_low_b_n
gate rev_low        NOR2     A=r13_revision_low_a_n B=r13_revision_low_b_n Y=r13_revision_low
gate rev_select     NAND2    A=r13_revision_low B=u_regs._0618_ Y=r13_revision_sel_n
gate map_miss_n     NAND2    A=u_regs._1730_ B=r13_revision_sel_n Y=r13_unmapped_n
gate map_miss       INV      A=r13_unmapped_n Y=r13_unmapped
connect u_regs._3874_/C r13_unmapped

# Read data: REVISION bits from ties (@lo is the spare group's own low
# tie), and CTRL bit 3
gate read_n         INV      A=u_regs._0822_ Y=r13_read_n
gate rev_read       NOR2     A=r13_read_n B=r13_revision_sel_n Y=r13_revision_read
gate ctrl_read      NOR2     A=r13_read_n B=u_regs._1086_ Y=r13_ctrl_read
gate rev_one        TIEHI    H=r13_revision_one

gate rdata0_n       AOI21    A1=r13_revision_read A2=r13_revision_one B=u_regs._2175_ Y=r13_rdata0_d_n
gate rdata0         INV      A=r13_rdata0_d_n Y=r13_rdata0_d
connect u_regs.rdata_q[0]$_SDFFE_PP0P_/D r13_rdata0_d

gate rdata1_n       AOI21    A1=r13_revision_read A2=@lo B=u_regs._2176_ Y=r13_rdata1_d_n
gate rdata1         INV      A=r13_rdata1_d_n Y=r13_rdata1_d
connect u_regs.rdata_q[1]$_SDFFE_PP0P_/D r13_rdata1_d

gate rdata2_n       AOI21    A1=r13_revision_read A2=@lo B=u_regs._2199_ Y=r13_rdata2_d_n
gate rdata2         INV      A=r13_rdata2_d_n Y=r13_rdata2_d
connect u_regs.rdata_q[2]$_SDFFE_PP0P_/D r13_rdata2_d

gate rdata3_terms   AO22     A1=r13_revision_read A2=@lo B1=r13_ctrl_read B2=r13_err_irq_en Y=r13_rdata3_terms
gate rdata3_n       NOR2     A=u_regs._2177_ B=r13_rdata3_terms Y=r13_rdata3_d_n
gate rdata3         INV      A=r13_rdata3_d_n Y=r13_rdata3_d
connect u_regs.rdata_q[3]$_SDFFE_PP0P_/D r13_rdata3_d
