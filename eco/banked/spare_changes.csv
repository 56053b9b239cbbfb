spare,type,cluster,pin,net,loads,signal
spare_36_4_invx2,INVx2,36,A,_20211_,,lane 1 not first at a hit
spare_36_4_invx2,INVx2,36,Y,rev3_first_select1,_48038_/A2;_48038_/A3,lane 1 first at a hit (in place of found_select[1])
spare_36_2_nor2x1,NOR2x1,36,A,_31316_,_48045_/A3,lane 2 first at a hit outside member mode (also lane 2's hit term in place of found_select[2])
spare_36_2_nor2x1,NOR2x1,36,B,_31319_,_48053_/A3,lane 3 first at a hit outside member mode (also lane 3's hit term in place of found_select[3])
spare_36_2_nor2x1,NOR2x1,36,Y,rev3_first_select23_n,,neither lane 2 nor lane 3 first
spare_36_0_nand2x1,NAND2x1,36,A,_20211_,,lane 1 not first at a hit
spare_36_0_nand2x1,NAND2x1,36,B,rev3_first_select23_n,,
spare_36_0_nand2x1,NAND2x1,36,Y,rev3_first_select0_n,,lane 0 not first at a hit
spare_36_5_invx2,INVx2,36,A,rev3_first_select0_n,,
spare_36_5_invx2,INVx2,36,Y,rev3_first_select0,_48049_/A3,lane 0 first at a hit (in place of found_select[0])
spare_32_2_nor2x1,NOR2x1,32,A,net3280,,no frame start of one instance
spare_32_2_nor2x1,NOR2x1,32,B,_38604_,,no frame start of a second instance
spare_32_2_nor2x1,NOR2x1,32,Y,rev3_frame_starts02,,frame starts of both
spare_32_3_nor2x1,NOR2x1,32,A,_13236_,,no frame start of a third instance
spare_32_3_nor2x1,NOR2x1,32,B,net3282,,no frame start of the fourth instance
spare_32_3_nor2x1,NOR2x1,32,Y,rev3_frame_starts13,,frame starts of both
spare_32_0_nand2x1,NAND2x1,32,A,rev3_frame_starts02,,
spare_32_0_nand2x1,NAND2x1,32,B,rev3_frame_starts13,,
spare_32_0_nand2x1,NAND2x1,32,Y,rev3_frame_starts_all_n,,not all four frame starts
spare_32_9_aoi21x1,AOI21x1,32,A1,net7330,,member mode (B stays tied low)
spare_32_9_aoi21x1,AOI21x1,32,A2,_38770_,,any frame start
spare_32_9_aoi21x1,AOI21x1,32,Y,rev3_member_start_n,,no frame start in member mode
spare_32_1_nand2x1,NAND2x1,32,A,rev3_frame_starts_all_n,,
spare_32_1_nand2x1,NAND2x1,32,B,rev3_member_start_n,,
spare_32_1_nand2x1,NAND2x1,32,Y,rev3_group_whole,_66533_/A,whole frame-start group at j = 0 (in place of any frame start)
spare_16_2_nor2x1,NOR2x1,16,A,_10528_,,PHY domain in reset
spare_16_2_nor2x1,NOR2x1,16,B,_10572_,,PHY domain not up
spare_16_2_nor2x1,NOR2x1,16,Y,rev3_phy_up,,PHY domain up
spare_16_0_nand2x1,NAND2x1,16,A,rev3_phy_up,,
spare_16_0_nand2x1,NAND2x1,16,B,_10750_,,snapshot failed (inverted)
spare_16_0_nand2x1,NAND2x1,16,Y,rev3_phy_error,,PHY domain down or snapshot failed
spare_16_3_nor2x1,NOR2x1,16,A,rev3_phy_error,,
spare_16_3_nor2x1,NOR2x1,16,B,_31624_,,core domain down
spare_16_3_nor2x1,NOR2x1,16,Y,rev3_snapshot_ok,_66744_/C,SNAPSHOT ends in DONE (in place of snapshot failed inverted)
