# Spare-cell map of the STATUS exit bits
#
# signal NAME NET DRIVER [equal]  a net of release 2.0's database, checked by
#                                 its driver pin; with "equal" the stage may
#                                 take a copy of it through buffers instead
# cell GROUP KIND OUTPUT PIN=SIGNAL ...
#                                 a spare gate; a pin not named stays on the
#                                 cluster's tie net (logic 0)
# flop GROUP REGISTER D_SIGNAL QN_SIGNAL
#                                 a spare scan flop on a core-clock leaf that
#                                 stores REGISTER, SE and SI as they are
# rewire INSTANCE PIN SIGNAL      an existing input moved to a new signal
# endpoint PIN                    a changed data pin of the difference
#
# Each group goes into one cluster. Register outputs are QN, so the flops
# store the RTL value and the gates take the complement.

# Sources in the credit pool, and the core reset in its true polarity (the
# NAND of the two reset terms that gate the synchronous-reset registers,
# whose buffered copies run through the logic)
signal low_seen_n        _00209_   {u_credit_pool.low_seen$_SDFF_PP0_/QN}
signal mc_idle_seen_n    _12614_   {u_credit_pool.mc_idle_seen$_SDFF_PP0_/QN}
signal core_reset        _23992_   _50650_/Y     equal

# Read address terms that select STATUS for bits 0 and 1 (the OR4 at
# status_sample[0]): above is high unless read_address[9:5] and [3:2] are
# zero, low_not_one is high unless read_address[1:0] is 01, bit4 is
# read_address[4]
signal address_above       _33844_  _62821_/Y
signal address_low_not_one _33870_  _62848_/Y
signal address_bit4        _33867_  _62845_/Y

# Complement of read_value[2] and [3], at the load NAND of s_axi_rdata
signal read_value2_n     net12667  hold12669/Y
signal read_value3_n     net13563  hold13565/Y

# Status sample bits 2 and 3, cleared by the core reset
cell sample nor2 sample2_d A=low_seen_n B=core_reset
cell sample nor2 sample3_d A=mc_idle_seen_n B=core_reset
flop sample {u_axi_registers.status_sample[2]$_SDFF_PP0_} sample2_d sample2_n
flop sample {u_axi_registers.status_sample[3]$_SDFF_PP0_} sample3_d sample3_n

# Read terms: read_value2_n and read_value3_n lose the STATUS bit where
# STATUS is read and the sample bit is set
cell read nor2 status_address A=address_above B=address_low_not_one
cell read nor2 status_bit2 A=sample2_n B=address_bit4
cell read aoi22 status_bit3 A1=sample3_n A2=sample3_n B1=address_bit4 B2=address_bit4
cell read nand2 read2_keep A=status_address B=status_bit2
cell read ao22 read_value2_new_n A1=read_value2_n A2=read2_keep
cell read inv read_value3 A=read_value3_n
cell read aoi21 read_value3_new_n A1=status_address A2=status_bit3 B=read_value3
rewire _63049_ B read_value2_new_n
rewire _63019_ B read_value3_new_n

# The difference that this map covers
endpoint {u_axi_registers.s_axi_rdata[2]$_SDFFE_PP0P_/D}
endpoint {u_axi_registers.s_axi_rdata[3]$_SDFFE_PP0P_/D}
endpoint {u_axi_registers.status_sample[2]$_SDFF_PP0_/D}
endpoint {u_axi_registers.status_sample[3]$_SDFF_PP0_/D}
