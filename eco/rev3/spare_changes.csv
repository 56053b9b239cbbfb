spare,type,cluster,pin,net,loads,signal
spare_38_0_nand2x1,NAND2x1,38,A,_30430_,,ID word decode (first term)
spare_38_0_nand2x1,NAND2x1,38,B,_30446_,,ID word decode (second term)
spare_38_0_nand2x1,NAND2x1,38,Y,rev3_id_word_n,,ID word not addressed
spare_38_2_nor2x1,NOR2x1,38,A,net2793,,read data enable (inverted)
spare_38_2_nor2x1,NOR2x1,38,B,rev3_id_word_n,,
spare_38_2_nor2x1,NOR2x1,38,Y,rev3_id_read,,read of ID
spare_55_2_nor2x1,NOR2x1,55,A,_30657_,,rdata_q[0] next state of revision 2
spare_55_2_nor2x1,NOR2x1,55,B,rev3_id_read,,
spare_55_2_nor2x1,NOR2x1,55,Y,rev3_rdata0_next_n,,
spare_55_4_invx2,INVx2,55,A,rev3_rdata0_next_n,,
spare_55_4_invx2,INVx2,55,Y,rev3_rdata0_next,u_regs.rdata_q[0]$_DFF_P_/D,rdata_q[0] next state of revision 3
spare_54_4_invx2,INVx2,54,A,net4519,,PHY reset (asserted high)
spare_54_4_invx2,INVx2,54,Y,rev3_phy_rst_n,,PHY reset (asserted low) for the synchronizers
spare_54_0_nand2x1,NAND2x1,54,A,_08500_,,IN_SERVICE[0] register (inverted)
spare_54_0_nand2x1,NAND2x1,54,B,rev3_phy_rst_n,,
spare_54_0_nand2x1,NAND2x1,54,Y,rev3_in_service0_stage0_next,hold7862/A,IN_SERVICE[0] synchronizer stage 0 next state
spare_54_9_aoi21x1,AOI21x1,54,A1,_08501_,,IN_SERVICE[1] register (inverted)
spare_54_9_aoi21x1,AOI21x1,54,A2,rev3_phy_rst_n,,
spare_54_9_aoi21x1,AOI21x1,54,Y,rev3_in_service1_stage0_next,hold7869/A,IN_SERVICE[1] synchronizer stage 0 next state (B stays tied low)
spare_54_1_nand2x1,NAND2x1,54,A,_08502_,,IN_SERVICE[2] register (inverted)
spare_54_1_nand2x1,NAND2x1,54,B,rev3_phy_rst_n,,
spare_54_1_nand2x1,NAND2x1,54,Y,rev3_in_service2_stage0_next,hold7857/A,IN_SERVICE[2] synchronizer stage 0 next state
spare_54_10_oai21x1,OAI21x1,54,A1,_08503_,,IN_SERVICE[3] register (inverted)
spare_54_10_oai21x1,OAI21x1,54,B,rev3_phy_rst_n,,
spare_54_10_oai21x1,OAI21x1,54,Y,rev3_in_service3_stage0_next,hold7875/A,IN_SERVICE[3] synchronizer stage 0 next state (A2 stays tied low)
spare_37_0_nand2x1,NAND2x1,37,A,_07756_,,IN_SERVICE[0] synchronizer stage 0 (inverted)
spare_37_0_nand2x1,NAND2x1,37,B,rev3_phy_rst_n,,
spare_37_0_nand2x1,NAND2x1,37,Y,rev3_in_service0_stage1_next,u_ovh.g_control_sync[0].u_in_service_sync.stage[1]$_DFF_P_/D,IN_SERVICE[0] synchronizer stage 1 next state
spare_41_1_nand2x1,NAND2x1,41,A,_07758_,,IN_SERVICE[1] synchronizer stage 0 (inverted)
spare_41_1_nand2x1,NAND2x1,41,B,rev3_phy_rst_n,,
spare_41_1_nand2x1,NAND2x1,41,Y,rev3_in_service1_stage1_next,u_ovh.g_control_sync[1].u_in_service_sync.stage[1]$_DFF_P_/D,IN_SERVICE[1] synchronizer stage 1 next state
spare_41_10_oai21x1,OAI21x1,41,A1,_07760_,,IN_SERVICE[2] synchronizer stage 0 (inverted)
spare_41_10_oai21x1,OAI21x1,41,B,rev3_phy_rst_n,,
spare_41_10_oai21x1,OAI21x1,41,Y,rev3_in_service2_stage1_next,u_ovh.g_control_sync[2].u_in_service_sync.stage[1]$_DFF_P_/D,IN_SERVICE[2] synchronizer stage 1 next state (A2 stays tied low)
spare_41_0_nand2x1,NAND2x1,41,A,_07762_,,IN_SERVICE[3] synchronizer stage 0 (inverted)
spare_41_0_nand2x1,NAND2x1,41,B,rev3_phy_rst_n,,
spare_41_0_nand2x1,NAND2x1,41,Y,rev3_in_service3_stage1_next,u_ovh.g_control_sync[3].u_in_service_sync.stage[1]$_DFF_P_/D,IN_SERVICE[3] synchronizer stage 1 next state
spare_53_4_invx2,INVx2,53,A,_07757_,,IN_SERVICE[0] synchronized (inverted)
spare_53_4_invx2,INVx2,53,Y,rev3_in_service0,,IN_SERVICE[0] synchronized
spare_53_9_aoi21x1,AOI21x1,53,A1,_27144_,,fail flag 0 kept term of revision 2 (inverted)
spare_53_9_aoi21x1,AOI21x1,53,A2,rev3_in_service0,,
spare_53_9_aoi21x1,AOI21x1,53,B,net3998,,PHY reset (asserted high)
spare_53_9_aoi21x1,AOI21x1,53,Y,rev3_failed0_next,u_ovh.sts_failed[0]$_DFF_P_/D,fail flag 0 next state
spare_54_5_invx2,INVx2,54,A,_07759_,,IN_SERVICE[1] synchronized (inverted)
spare_54_5_invx2,INVx2,54,Y,rev3_in_service1,,IN_SERVICE[1] synchronized
spare_60_9_aoi21x1,AOI21x1,60,A1,_27370_,,fail flag 1 kept term of revision 2 (inverted)
spare_60_9_aoi21x1,AOI21x1,60,A2,rev3_in_service1,,
spare_60_9_aoi21x1,AOI21x1,60,B,net3998,,PHY reset (asserted high)
spare_60_9_aoi21x1,AOI21x1,60,Y,rev3_failed1_next,u_ovh.sts_failed[1]$_DFF_P_/D,fail flag 1 next state
spare_53_5_invx2,INVx2,53,A,_27581_,,fail flag 2 kept term of revision 2 (inverted)
spare_53_5_invx2,INVx2,53,Y,rev3_failed2_term,,fail flag 2 kept term of revision 2
spare_53_2_nor2x1,NOR2x1,53,A,rev3_failed2_term,,
spare_54_7_bufx2,BUFx2,54,A,_07761_,,IN_SERVICE[2] synchronized (inverted)
spare_54_7_bufx2,BUFx2,54,Y,rev3_in_service2_n,,IN_SERVICE[2] synchronized (inverted) towards the fail flag
spare_53_2_nor2x1,NOR2x1,53,B,rev3_in_service2_n,,
spare_53_2_nor2x1,NOR2x1,53,Y,rev3_failed2_clear,,fail flag 2 clear while in service
spare_53_3_nor2x1,NOR2x1,53,A,net3998,,PHY reset (asserted high)
spare_53_3_nor2x1,NOR2x1,53,B,rev3_failed2_clear,,
spare_53_3_nor2x1,NOR2x1,53,Y,rev3_failed2_next,hold9377/A,fail flag 2 next state
spare_41_4_invx2,INVx2,41,A,_07763_,,IN_SERVICE[3] synchronized (inverted)
spare_41_4_invx2,INVx2,41,Y,rev3_in_service3,,IN_SERVICE[3] synchronized
spare_41_9_aoi21x1,AOI21x1,41,A1,_27795_,,fail flag 3 kept term of revision 2 (inverted)
spare_41_9_aoi21x1,AOI21x1,41,A2,rev3_in_service3,,
spare_41_9_aoi21x1,AOI21x1,41,B,net4519,,PHY reset (asserted high)
spare_41_9_aoi21x1,AOI21x1,41,Y,rev3_failed3_next,u_ovh.sts_failed[3]$_DFF_P_/D,fail flag 3 next state
spare_52_0_nand2x1,NAND2x1,52,A,_28627_,_55791_/A1,lane 1 not first at a hit (also lane 1's hit term in place of group_at[4] low)
spare_52_0_nand2x1,NAND2x1,52,B,_30165_,_55795_/A1;_55795_/A2,lane 2 not first at a hit (also lane 2's hit term in place of group_at[1] and group_at[5] low)
spare_52_0_nand2x1,NAND2x1,52,Y,rev3_first_select12,,lane 1 or 2 first at a hit
spare_52_2_nor2x1,NOR2x1,52,A,rev3_first_select12,,
spare_52_2_nor2x1,NOR2x1,52,B,_30170_,_55801_/A3,lane 3 first at a hit (also lane 3's hit term in place of found_select[3])
spare_52_2_nor2x1,NOR2x1,52,Y,rev3_first_select0,_55786_/B3,lane 0 first at a hit (in place of found_select[0])
spare_46_2_nor2x1,NOR2x1,46,A,_37404_,,frame start of instance 0 (inverted)
spare_46_2_nor2x1,NOR2x1,46,B,_37413_,,frame start of instance 2 (inverted)
spare_46_2_nor2x1,NOR2x1,46,Y,rev3_frame_starts02,,frame starts of instances 0 and 2
spare_46_3_nor2x1,NOR2x1,46,A,_37409_,,frame start of instance 1 (inverted)
spare_46_3_nor2x1,NOR2x1,46,B,_37417_,,frame start of instance 3 (inverted)
spare_46_3_nor2x1,NOR2x1,46,Y,rev3_frame_starts13,,frame starts of instances 1 and 3
spare_46_0_nand2x1,NAND2x1,46,A,rev3_frame_starts02,,
spare_46_0_nand2x1,NAND2x1,46,B,rev3_frame_starts13,,
spare_46_0_nand2x1,NAND2x1,46,Y,rev3_frame_starts_all_n,,not all four frame starts
spare_53_1_nand2x1,NAND2x1,53,A,_28599_,,member mode
spare_53_1_nand2x1,NAND2x1,53,B,_37584_,,any frame start
spare_53_1_nand2x1,NAND2x1,53,Y,rev3_member_start_n,,no frame start in member mode
spare_53_0_nand2x1,NAND2x1,53,A,rev3_frame_starts_all_n,,
spare_53_0_nand2x1,NAND2x1,53,B,rev3_member_start_n,,
spare_53_0_nand2x1,NAND2x1,53,Y,rev3_group_whole,_64718_/A,whole frame-start group at j = 0 (in place of any frame start)
spare_38_3_nor2x1,NOR2x1,38,A,_30473_,,PHY domain down
spare_38_3_nor2x1,NOR2x1,38,B,_30475_,,core domain down
spare_38_3_nor2x1,NOR2x1,38,Y,rev3_domains_up,,both domains up
spare_55_0_nand2x1,NAND2x1,55,A,_10741_,,snapshot failed (inverted)
spare_55_0_nand2x1,NAND2x1,55,B,rev3_domains_up,,
spare_55_0_nand2x1,NAND2x1,55,Y,rev3_snapshot_error,_64877_/A1,SNAPSHOT ends in ERROR (in place of snapshot failed)
