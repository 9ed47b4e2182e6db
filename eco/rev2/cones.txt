# cones of the changed points in build/rev2/synth/woodbridge_trs.v, matched to build/eco/woodbridge_trs.v
# written by eco/cones.py; 9472 random patterns on the registers and ports of both netlists, in blocks of different bias
# point lines: base nets with the same value on every pattern (~NET: the complement); these rest on patterns alone
# function lines: base nets with the same value on every pattern, each then compared on every assignment of its support
# ([equal], [complement], [differs], or [support N] where N sources are too many to enumerate)

point u_seed.u_merger.truncated/D (net u_seed._024931_)
  support: u_port_out.ready_q u_seed.u_merger.out_seed_data[63] u_seed.u_merger.out_seed_valid u_seed.u_merger.seeds_sent[0] u_seed.u_merger.seeds_sent[10] u_seed.u_merger.seeds_sent[11] u_seed.u_merger.seeds_sent[12] u_seed.u_merger.seeds_sent[13] u_seed.u_merger.seeds_sent[14] u_seed.u_merger.seeds_sent[15] u_seed.u_merger.seeds_sent[1] u_seed.u_merger.seeds_sent[2] u_seed.u_merger.seeds_sent[3] u_seed.u_merger.seeds_sent[4] u_seed.u_merger.seeds_sent[5] u_seed.u_merger.seeds_sent[6] u_seed.u_merger.seeds_sent[7] u_seed.u_merger.seeds_sent[8] u_seed.u_merger.seeds_sent[9] u_seed.u_merger.truncated
  cofactor u_seed.u_merger.truncated=0: no base net
  cofactor u_seed.u_merger.truncated=1: no base net
  cofactor difference (1 XOR 0): no base net
  gate u_seed._024931_ = sg13g2_o21ai_1.Y A1=u_seed._024774_ A2=u_seed._014801_ B1=u_seed._024930_
  gate u_seed._024930_ = sg13g2_o21ai_1.Y A1=u_seed._005350_ A2=u_seed._015274_ B1=u_seed.u_merger.truncated
  new  u_seed.u_merger.truncated  (source u_seed.u_merger.truncated, no base net)
  tap  u_seed._015274_  ->  base: u_seed._022116_, ~u_seed._022117_
  tap  u_seed._005350_  ->  base: u_seed._003486_, ~net28691, ~net6529
  gate u_seed._014801_ = sg13g2_nand4_1.Y A=u_seed._004920_ B=u_seed._004923_ C=u_seed._004924_ D=u_seed.u_merger.seeds_sent[5]
  tap  u_seed.u_merger.seeds_sent[5]  ->  base: u_seed.u_merger.seeds_sent[5]
  gate u_seed._004924_ = sg13g2_and2_1.X A=u_seed.u_merger.seeds_sent[15] B=u_seed.u_merger.seeds_sent[14]
  tap  u_seed.u_merger.seeds_sent[14]  ->  base: u_seed.u_merger.seeds_sent[14]
  tap  u_seed.u_merger.seeds_sent[15]  ->  base: u_seed.u_merger.seeds_sent[15]
  gate u_seed._004923_ = sg13g2_nor2_1.Y A=u_seed._004921_ B=u_seed._004922_
  gate u_seed._004922_ = sg13g2_nand3_1.Y A=u_seed.u_merger.seeds_sent[12] B=u_seed.u_merger.seeds_sent[13] C=u_seed.u_merger.seeds_sent[4]
  tap  u_seed.u_merger.seeds_sent[4]  ->  base: u_seed.u_merger.seeds_sent[4]
  tap  u_seed.u_merger.seeds_sent[13]  ->  base: u_seed.u_merger.seeds_sent[13]
  tap  u_seed.u_merger.seeds_sent[12]  ->  base: u_seed.u_merger.seeds_sent[12]
  gate u_seed._004921_ = sg13g2_nand3_1.Y A=u_seed.u_merger.seeds_sent[6] B=u_seed.u_merger.seeds_sent[8] C=u_seed.u_merger.seeds_sent[7]
  tap  u_seed.u_merger.seeds_sent[7]  ->  base: u_seed.u_merger.seeds_sent[7]
  tap  u_seed.u_merger.seeds_sent[8]  ->  base: u_seed.u_merger.seeds_sent[8]
  tap  u_seed.u_merger.seeds_sent[6]  ->  base: u_seed.u_merger.seeds_sent[6]
  gate u_seed._004920_ = sg13g2_and4_1.X A=u_seed._004919_ B=u_seed.u_merger.seeds_sent[9] C=u_seed.u_merger.seeds_sent[10] D=u_seed.u_merger.seeds_sent[11]
  tap  u_seed.u_merger.seeds_sent[11]  ->  base: u_seed.u_merger.seeds_sent[11]
  tap  u_seed.u_merger.seeds_sent[10]  ->  base: u_seed.u_merger.seeds_sent[10]
  tap  u_seed.u_merger.seeds_sent[9]  ->  base: u_seed.u_merger.seeds_sent[9]
  tap  u_seed._004919_  ->  base: u_seed._013097_
  tap  u_seed._024774_  ->  base: u_seed._022169_, u_seed._022171_, ~net12737

point u_seed.u_merger.out_seed_data[61]/D (net u_seed._047908_)
  support: u_port_out.ready_q u_seed.u_lane[0].u_lane.g_seed_entry[0].seed_held[61] u_seed.u_lane[0].u_lane.g_seed_entry[0].seed_held[64] u_seed.u_lane[0].u_lane.g_seed_entry[1].seed_held[61] u_seed.u_lane[0].u_lane.g_seed_entry[1].seed_held[64] u_seed.u_lane[0].u_lane.g_seed_entry[2].seed_held[61] u_seed.u_lane[0].u_lane.g_seed_entry[2].seed_held[64] u_seed.u_lane[0].u_lane.g_seed_entry[3].seed_held[61] u_seed.u_lane[0].u_lane.g_seed_entry[3].seed_held[64] u_seed.u_lane[0].u_lane.g_seed_entry[4].seed_held[61] u_seed.u_lane[0].u_lane.g_seed_entry[4].seed_held[64] u_seed.u_lane[0].u_lane.g_seed_entry[5].seed_held[61] u_seed.u_lane[0].u_lane.g_seed_entry[5].seed_held[64] u_seed.u_lane[0].u_lane.g_seed_entry[6].seed_held[61] u_seed.u_lane[0].u_lane.g_seed_entry[6].seed_held[64] u_seed.u_lane[0].u_lane.g_seed_entry[7].seed_held[61] u_seed.u_lane[0].u_lane.g_seed_entry[7].seed_held[64] u_seed.u_lane[0].u_lane.sf_count[0] u_seed.u_lane[0].u_lane.sf_count[1] u_seed.u_lane[0].u_lane.sf_count[2] u_seed.u_lane[0].u_lane.sf_count[3] u_seed.u_lane[0].u_lane.sf_rd_ptr[0] u_seed.u_lane[0].u_lane.sf_rd_ptr[1] u_seed.u_lane[0].u_lane.sf_rd_ptr[2] u_seed.u_lane[1].u_lane.g_seed_entry[0].seed_held[61] u_seed.u_lane[1].u_lane.g_seed_entry[0].seed_held[64] u_seed.u_lane[1].u_lane.g_seed_entry[1].seed_held[61] u_seed.u_lane[1].u_lane.g_seed_entry[1].seed_held[64] u_seed.u_lane[1].u_lane.g_seed_entry[2].seed_held[61] u_seed.u_lane[1].u_lane.g_seed_entry[2].seed_held[64] u_seed.u_lane[1].u_lane.g_seed_entry[3].seed_held[61] u_seed.u_lane[1].u_lane.g_seed_entry[3].seed_held[64] u_seed.u_lane[1].u_lane.g_seed_entry[4].seed_held[61] u_seed.u_lane[1].u_lane.g_seed_entry[4].seed_held[64] u_seed.u_lane[1].u_lane.g_seed_entry[5].seed_held[61] u_seed.u_lane[1].u_lane.g_seed_entry[5].seed_held[64] u_seed.u_lane[1].u_lane.g_seed_entry[6].seed_held[61] u_seed.u_lane[1].u_lane.g_seed_entry[6].seed_held[64] u_seed.u_lane[1].u_lane.g_seed_entry[7].seed_held[61] u_seed.u_lane[1].u_lane.g_seed_entry[7].seed_held[64] u_seed.u_lane[1].u_lane.sf_count[0] u_seed.u_lane[1].u_lane.sf_count[1] u_seed.u_lane[1].u_lane.sf_count[2] u_seed.u_lane[1].u_lane.sf_count[3] u_seed.u_lane[1].u_lane.sf_rd_ptr[0] u_seed.u_lane[1].u_lane.sf_rd_ptr[1] u_seed.u_lane[1].u_lane.sf_rd_ptr[2] u_seed.u_lane[2].u_lane.g_seed_entry[0].seed_held[61] u_seed.u_lane[2].u_lane.g_seed_entry[0].seed_held[64] u_seed.u_lane[2].u_lane.g_seed_entry[1].seed_held[61] u_seed.u_lane[2].u_lane.g_seed_entry[1].seed_held[64] u_seed.u_lane[2].u_lane.g_seed_entry[2].seed_held[61] u_seed.u_lane[2].u_lane.g_seed_entry[2].seed_held[64] u_seed.u_lane[2].u_lane.g_seed_entry[3].seed_held[61] u_seed.u_lane[2].u_lane.g_seed_entry[3].seed_held[64] u_seed.u_lane[2].u_lane.g_seed_entry[4].seed_held[61] u_seed.u_lane[2].u_lane.g_seed_entry[4].seed_held[64] u_seed.u_lane[2].u_lane.g_seed_entry[5].seed_held[61] u_seed.u_lane[2].u_lane.g_seed_entry[5].seed_held[64] u_seed.u_lane[2].u_lane.g_seed_entry[6].seed_held[61] u_seed.u_lane[2].u_lane.g_seed_entry[6].seed_held[64] u_seed.u_lane[2].u_lane.g_seed_entry[7].seed_held[61] u_seed.u_lane[2].u_lane.g_seed_entry[7].seed_held[64] u_seed.u_lane[2].u_lane.sf_count[0] u_seed.u_lane[2].u_lane.sf_count[1] u_seed.u_lane[2].u_lane.sf_count[2] u_seed.u_lane[2].u_lane.sf_count[3] u_seed.u_lane[2].u_lane.sf_rd_ptr[0] u_seed.u_lane[2].u_lane.sf_rd_ptr[1] u_seed.u_lane[2].u_lane.sf_rd_ptr[2] u_seed.u_lane[3].u_lane.g_seed_entry[0].seed_held[61] u_seed.u_lane[3].u_lane.g_seed_entry[0].seed_held[64] u_seed.u_lane[3].u_lane.g_seed_entry[1].seed_held[61] u_seed.u_lane[3].u_lane.g_seed_entry[1].seed_held[64] u_seed.u_lane[3].u_lane.g_seed_entry[2].seed_held[61] u_seed.u_lane[3].u_lane.g_seed_entry[2].seed_held[64] u_seed.u_lane[3].u_lane.g_seed_entry[3].seed_held[61] u_seed.u_lane[3].u_lane.g_seed_entry[3].seed_held[64] u_seed.u_lane[3].u_lane.g_seed_entry[4].seed_held[61] u_seed.u_lane[3].u_lane.g_seed_entry[4].seed_held[64] u_seed.u_lane[3].u_lane.g_seed_entry[5].seed_held[61] u_seed.u_lane[3].u_lane.g_seed_entry[5].seed_held[64] u_seed.u_lane[3].u_lane.g_seed_entry[6].seed_held[61] u_seed.u_lane[3].u_lane.g_seed_entry[6].seed_held[64] u_seed.u_lane[3].u_lane.g_seed_entry[7].seed_held[61] u_seed.u_lane[3].u_lane.g_seed_entry[7].seed_held[64] u_seed.u_lane[3].u_lane.sf_count[0] u_seed.u_lane[3].u_lane.sf_count[1] u_seed.u_lane[3].u_lane.sf_count[2] u_seed.u_lane[3].u_lane.sf_count[3] u_seed.u_lane[3].u_lane.sf_rd_ptr[0] u_seed.u_lane[3].u_lane.sf_rd_ptr[1] u_seed.u_lane[3].u_lane.sf_rd_ptr[2] u_seed.u_lane[4].u_lane.g_seed_entry[0].seed_held[61] u_seed.u_lane[4].u_lane.g_seed_entry[0].seed_held[64] u_seed.u_lane[4].u_lane.g_seed_entry[1].seed_held[61] u_seed.u_lane[4].u_lane.g_seed_entry[1].seed_held[64] u_seed.u_lane[4].u_lane.g_seed_entry[2].seed_held[61] u_seed.u_lane[4].u_lane.g_seed_entry[2].seed_held[64] u_seed.u_lane[4].u_lane.g_seed_entry[3].seed_held[61] u_seed.u_lane[4].u_lane.g_seed_entry[3].seed_held[64] u_seed.u_lane[4].u_lane.g_seed_entry[4].seed_held[61] u_seed.u_lane[4].u_lane.g_seed_entry[4].seed_held[64] u_seed.u_lane[4].u_lane.g_seed_entry[5].seed_held[61] u_seed.u_lane[4].u_lane.g_seed_entry[5].seed_held[64] u_seed.u_lane[4].u_lane.g_seed_entry[6].seed_held[61] u_seed.u_lane[4].u_lane.g_seed_entry[6].seed_held[64] u_seed.u_lane[4].u_lane.g_seed_entry[7].seed_held[61] u_seed.u_lane[4].u_lane.g_seed_entry[7].seed_held[64] u_seed.u_lane[4].u_lane.sf_count[0] u_seed.u_lane[4].u_lane.sf_count[1] u_seed.u_lane[4].u_lane.sf_count[2] u_seed.u_lane[4].u_lane.sf_count[3] u_seed.u_lane[4].u_lane.sf_rd_ptr[0] u_seed.u_lane[4].u_lane.sf_rd_ptr[1] u_seed.u_lane[4].u_lane.sf_rd_ptr[2] u_seed.u_merger.mark_seen[0] u_seed.u_merger.mark_seen[1] u_seed.u_merger.mark_seen[2] u_seed.u_merger.mark_seen[3] u_seed.u_merger.mark_seen[4] u_seed.u_merger.out_seed_data[61] u_seed.u_merger.out_seed_valid u_seed.u_merger.rr_mask[0] u_seed.u_merger.rr_mask[1] u_seed.u_merger.rr_mask[2] u_seed.u_merger.rr_mask[3] u_seed.u_merger.rr_mask[4] u_seed.u_merger.trailer_due u_seed.u_merger.truncated
  base point: net u_seed._046795_, differs
  change (point XOR base point): no base net
  cofactor u_seed.u_merger.truncated=0: u_seed._046795_
  cofactor u_seed.u_merger.truncated=1: no base net
  cofactor difference (1 XOR 0): net11470, net11471, net11473, net11474, net11475, net11476, net11479, net11481, net11484, net11485, net11486, net11487
  gate u_seed._047908_ = sg13g2_o21ai_1.Y A1=u_seed._047907_ A2=u_seed._033820_ B1=u_seed._033834_
  tap  u_seed._033834_  ->  base: ~u_seed._043221_
  tap  u_seed._033820_  ->  base: net17098, net17103, net17105
  gate u_seed._047907_ = sg13g2_a22oi_1.Y A1=u_seed._004952_ A2=u_seed._047906_ B1=u_seed.u_merger.truncated B2=u_seed._004959_
  tap  u_seed._004959_  ->  base: net11470, net11471, net11473
  new  u_seed.u_merger.truncated  (source u_seed.u_merger.truncated, no base net)
  tap  u_seed._047906_  ->  base: u_seed._046794_
  tap  u_seed._004952_  ->  base: net11466, net11469, net11477

point ahb_hrdata[0] (net ahb_hrdata[0])
  support: u_ahb_regs.apply_due u_ahb_regs.apply_sent u_ahb_regs.cfg_req u_ahb_regs.cmd_req u_ahb_regs.config_q[28] u_ahb_regs.config_q[47] u_ahb_regs.config_q[71] u_ahb_regs.config_q[9] u_ahb_regs.data_index[0] u_ahb_regs.data_index[1] u_ahb_regs.data_index[2] u_ahb_regs.data_index[3] u_ahb_regs.data_index[4] u_ahb_regs.data_index[5] u_ahb_regs.data_index[6] u_ahb_regs.data_index[7] u_ahb_regs.data_index[8] u_ahb_regs.data_index[9] u_ahb_regs.data_read u_ahb_regs.events_q[0] u_ahb_regs.status_q[0] u_ahb_regs.u_cfg_ack_sync.stage2 u_ahb_regs.u_cmd_ack_sync.stage2
  base point: net ahb_hrdata[0], differs
  change (point XOR base point): ahb_hrdata[12], ahb_hrdata[14], ahb_hrdata[28], ahb_hrdata[30], net27493, net27495, net27510, net27513
  gate ahb_hrdata[0] = sg13g2_and2_1.X A=_0248_ B=_2564_
  gate _2564_ = sg13g2_nand4_1.Y A=_1307_ B=_2563_ C=_2013_ D=_1308_
  gate _1308_ = sg13g2_a22oi_1.Y A1=_0480_ A2=_0479_ B1=u_ahb_regs.config_q[28] B2=_1296_
  tap  _1296_  ->  base: net29551, _0836_, ~_0837_
  tap  u_ahb_regs.config_q[28]  ->  base: u_ahb_regs.config_q[28]
  tap  _0479_  ->  base: _0780_, ~_0779_
  tap  _0480_  ->  base: _0830_
  tap  _2013_  ->  base: _2088_
  gate _2563_ = sg13g2_a22oi_1.Y A1=_1345_ A2=u_ahb_regs.status_q[0] B1=u_ahb_regs.events_q[0] B2=_0620_
  tap  _0620_  ->  base: _1203_, _1204_, ~_1202_
  tap  u_ahb_regs.events_q[0]  ->  base: u_ahb_regs.events_q[0]
  tap  u_ahb_regs.status_q[0]  ->  base: u_ahb_regs.status_q[0]
  tap  _1345_  ->  base: net33047, _0840_, ~_0839_
  tap  _1307_  ->  base: _0846_
  tap  _0248_  ->  base: net6516, u_ahb_regs.data_read, ~net6515

point ahb_hrdata[1] (net ahb_hrdata[1])
  support: u_ahb_regs.config_q[10] u_ahb_regs.config_q[29] u_ahb_regs.config_q[48] u_ahb_regs.config_q[72] u_ahb_regs.data_index[0] u_ahb_regs.data_index[1] u_ahb_regs.data_index[2] u_ahb_regs.data_index[3] u_ahb_regs.data_index[4] u_ahb_regs.data_index[5] u_ahb_regs.data_index[6] u_ahb_regs.data_index[7] u_ahb_regs.data_index[8] u_ahb_regs.data_index[9] u_ahb_regs.data_read u_ahb_regs.events_q[1] u_ahb_regs.status_q[1] u_ahb_regs.u_cfg_valid_sync.stage2
  base point: net ahb_hrdata[1], differs
  change (point XOR base point): ahb_hrdata[12], ahb_hrdata[14], ahb_hrdata[28], ahb_hrdata[30], net27493, net27495, net27510, net27513
  gate ahb_hrdata[1] = sg13g2_nor2b_1.Y A=_0254_ B_N=_2566_
  gate _2566_ = sg13g2_nand4_1.Y A=_1310_ B=_2565_ C=_1309_ D=_1993_
  gate _1993_ = sg13g2_a21oi_1.Y A1=_1296_ A2=u_ahb_regs.config_q[29] B1=_0618_
  tap  _0618_  ->  base: net11644, _0831_, _1238_
  tap  u_ahb_regs.config_q[29]  ->  base: u_ahb_regs.config_q[29]
  tap  _1296_  ->  base: net29551, _0836_, ~_0837_
  gate _1309_ = sg13g2_a22oi_1.Y A1=_1299_ A2=u_ahb_regs.u_cfg_valid_sync.stage2 B1=u_ahb_regs.config_q[48] B2=_0472_
  tap  _0472_  ->  base: _0844_, _0845_, ~_0843_
  tap  u_ahb_regs.config_q[48]  ->  base: u_ahb_regs.config_q[48], _1947_, ~_1946_
  tap  u_ahb_regs.u_cfg_valid_sync.stage2  ->  base: u_ahb_regs.u_cfg_valid_sync.stage2
  tap  _1299_  ->  base: _1200_
  gate _2565_ = sg13g2_a22oi_1.Y A1=_1345_ A2=u_ahb_regs.status_q[1] B1=u_ahb_regs.events_q[1] B2=_0620_
  tap  _0620_  ->  base: _1203_, _1204_, ~_1202_
  tap  u_ahb_regs.events_q[1]  ->  base: u_ahb_regs.events_q[1]
  tap  u_ahb_regs.status_q[1]  ->  base: u_ahb_regs.status_q[1]
  tap  _1345_  ->  base: net33047, _0840_, ~_0839_
  gate _1310_ = sg13g2_a22oi_1.Y A1=_1305_ A2=u_ahb_regs.config_q[72] B1=u_ahb_regs.config_q[10] B2=_0478_
  tap  _0478_  ->  base: _0834_, _1201_
  tap  u_ahb_regs.config_q[10]  ->  base: u_ahb_regs.config_q[10], _2594_, ~_2593_
  tap  u_ahb_regs.config_q[72]  ->  base: u_ahb_regs.config_q[72], _2102_, ~_2101_
  tap  _1305_  ->  base: _0827_, _0828_, ~_0826_
  tap  _0254_  ->  base: net6515, net6517, _0225_

function seed_accept = v('u_seed.u_merger.out_seed_valid') & v('u_port_out.ready_q') & ~v('u_seed.u_merger.out_seed_data[63]')
  base: net12737 [equal], ~u_seed._022169_ [complement], ~u_seed._022171_ [complement]
function trailer_accept = v('u_seed.u_merger.out_seed_valid') & v('u_port_out.ready_q') & v('u_seed.u_merger.out_seed_data[63]')
  base: no base net
function count_full = v('u_seed.u_merger.seeds_sent[0]') & v('u_seed.u_merger.seeds_sent[1]') & v('u_seed.u_merger.seeds_sent[2]') & v('u_seed.u_merger.seeds_sent[3]') & v('u_seed.u_merger.seeds_sent[4]') & v('u_seed.u_merger.seeds_sent[5]') & v('u_seed.u_merger.seeds_sent[6]') & v('u_seed.u_merger.seeds_sent[7]') & v('u_seed.u_merger.seeds_sent[8]') & v('u_seed.u_merger.seeds_sent[9]') & v('u_seed.u_merger.seeds_sent[10]') & v('u_seed.u_merger.seeds_sent[11]') & v('u_seed.u_merger.seeds_sent[12]') & v('u_seed.u_merger.seeds_sent[13]') & v('u_seed.u_merger.seeds_sent[14]') & v('u_seed.u_merger.seeds_sent[15]')
  base: no base net
function count_or_clear = (v('u_seed.u_merger.out_seed_valid') & v('u_port_out.ready_q') & ~v('u_seed.u_merger.out_seed_data[63]') & ~(v('u_seed.u_merger.seeds_sent[0]') & v('u_seed.u_merger.seeds_sent[1]') & v('u_seed.u_merger.seeds_sent[2]') & v('u_seed.u_merger.seeds_sent[3]') & v('u_seed.u_merger.seeds_sent[4]') & v('u_seed.u_merger.seeds_sent[5]') & v('u_seed.u_merger.seeds_sent[6]') & v('u_seed.u_merger.seeds_sent[7]') & v('u_seed.u_merger.seeds_sent[8]') & v('u_seed.u_merger.seeds_sent[9]') & v('u_seed.u_merger.seeds_sent[10]') & v('u_seed.u_merger.seeds_sent[11]') & v('u_seed.u_merger.seeds_sent[12]') & v('u_seed.u_merger.seeds_sent[13]') & v('u_seed.u_merger.seeds_sent[14]') & v('u_seed.u_merger.seeds_sent[15]'))) | (v('u_seed.u_merger.out_seed_valid') & v('u_port_out.ready_q') & v('u_seed.u_merger.out_seed_data[63]'))
  base: ~u_seed._022119_ [complement], ~u_seed._022276_ [complement], ~u_seed._022298_ [complement]
function trailer_load = v('u_seed.u_merger.trailer_due') & ~v('u_seed.u_merger.out_seed_valid')
  base: net11470 [equal], net11471 [equal], net11473 [equal], net11474 [equal], net11475 [equal], net11476 [equal], net11479 [equal], net11481 [equal]
function data_read = v('u_ahb_regs.data_read')
  base: net6516 [equal], u_ahb_regs.data_read [equal], ~net6515 [complement], ~net6517 [complement], ~_0225_ [complement]
function index_zero = ~v('u_ahb_regs.data_index[0]') & ~v('u_ahb_regs.data_index[1]') & ~v('u_ahb_regs.data_index[2]') & ~v('u_ahb_regs.data_index[3]') & ~v('u_ahb_regs.data_index[4]') & ~v('u_ahb_regs.data_index[5]') & ~v('u_ahb_regs.data_index[6]') & ~v('u_ahb_regs.data_index[7]') & ~v('u_ahb_regs.data_index[8]') & ~v('u_ahb_regs.data_index[9]')
  base: net11644 [equal], _0831_ [equal], _1238_ [differs], _1331_ [differs], ~_0832_ [complement], ~_1619_ [differs], ~_1803_ [differs]
function id_read = v('u_ahb_regs.data_read') & ~v('u_ahb_regs.data_index[0]') & ~v('u_ahb_regs.data_index[1]') & ~v('u_ahb_regs.data_index[2]') & ~v('u_ahb_regs.data_index[3]') & ~v('u_ahb_regs.data_index[4]') & ~v('u_ahb_regs.data_index[5]') & ~v('u_ahb_regs.data_index[6]') & ~v('u_ahb_regs.data_index[7]') & ~v('u_ahb_regs.data_index[8]') & ~v('u_ahb_regs.data_index[9]')
  base: ahb_hrdata[12] [differs], ahb_hrdata[14] [differs], ahb_hrdata[28] [differs], ahb_hrdata[30] [differs], net27493 [differs], net27495 [differs], net27510 [differs], net27513 [differs]
