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
