# Placed stub floorplan with bank 2 turned from MX to R0, cut down to the pads, SRAMs and blockages
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN godavari_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2298240 2298240 ) ;
ROW ROW_0 CoreSite 362880 362880 N DO 3276 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 362880 366660 FS DO 3276 BY 1 STEP 480 0 ;
ROW ROW_415 CoreSite 362880 1931580 FS DO 3276 BY 1 STEP 480 0 ;
COMPONENTS 158 ;
    - IO_BOND_u_pad_bist_done bondpad_70x70 + FIXED ( 1713000 70000 ) N ;
    - IO_BOND_u_pad_bist_fail bondpad_70x70 + FIXED ( 1805000 70000 ) N ;
    - IO_BOND_u_pad_branch0_crs_dv bondpad_70x70 + FIXED ( 2158000 1621000 ) W ;
    - IO_BOND_u_pad_branch0_rx_er bondpad_70x70 + FIXED ( 2158000 1529000 ) W ;
    - IO_BOND_u_pad_branch0_rxd_0 bondpad_70x70 + FIXED ( 2158000 1805000 ) W ;
    - IO_BOND_u_pad_branch0_rxd_1 bondpad_70x70 + FIXED ( 2158000 1713000 ) W ;
    - IO_BOND_u_pad_branch0_tx_en bondpad_70x70 + FIXED ( 2158000 1160000 ) W ;
    - IO_BOND_u_pad_branch0_txd_0 bondpad_70x70 + FIXED ( 2158000 1344000 ) W ;
    - IO_BOND_u_pad_branch0_txd_1 bondpad_70x70 + FIXED ( 2158000 1252000 ) W ;
    - IO_BOND_u_pad_branch1_crs_dv bondpad_70x70 + FIXED ( 2158000 607000 ) W ;
    - IO_BOND_u_pad_branch1_rx_er bondpad_70x70 + FIXED ( 2158000 700000 ) W ;
    - IO_BOND_u_pad_branch1_rxd_0 bondpad_70x70 + FIXED ( 2158000 423000 ) W ;
    - IO_BOND_u_pad_branch1_rxd_1 bondpad_70x70 + FIXED ( 2158000 515000 ) W ;
    - IO_BOND_u_pad_branch1_tx_en bondpad_70x70 + FIXED ( 2158000 1068000 ) W ;
    - IO_BOND_u_pad_branch1_txd_0 bondpad_70x70 + FIXED ( 2158000 884000 ) W ;
    - IO_BOND_u_pad_branch1_txd_1 bondpad_70x70 + FIXED ( 2158000 976000 ) W ;
    - IO_BOND_u_pad_branch2_crs_dv bondpad_70x70 + FIXED ( 70000 1621000 ) FW ;
    - IO_BOND_u_pad_branch2_rx_er bondpad_70x70 + FIXED ( 70000 1529000 ) FW ;
    - IO_BOND_u_pad_branch2_rxd_0 bondpad_70x70 + FIXED ( 70000 1805000 ) FW ;
    - IO_BOND_u_pad_branch2_rxd_1 bondpad_70x70 + FIXED ( 70000 1713000 ) FW ;
    - IO_BOND_u_pad_branch2_tx_en bondpad_70x70 + FIXED ( 70000 1160000 ) FW ;
    - IO_BOND_u_pad_branch2_txd_0 bondpad_70x70 + FIXED ( 70000 1344000 ) FW ;
    - IO_BOND_u_pad_branch2_txd_1 bondpad_70x70 + FIXED ( 70000 1252000 ) FW ;
    - IO_BOND_u_pad_branch3_crs_dv bondpad_70x70 + FIXED ( 70000 607000 ) FW ;
    - IO_BOND_u_pad_branch3_rx_er bondpad_70x70 + FIXED ( 70000 700000 ) FW ;
    - IO_BOND_u_pad_branch3_rxd_0 bondpad_70x70 + FIXED ( 70000 423000 ) FW ;
    - IO_BOND_u_pad_branch3_rxd_1 bondpad_70x70 + FIXED ( 70000 515000 ) FW ;
    - IO_BOND_u_pad_branch3_tx_en bondpad_70x70 + FIXED ( 70000 1068000 ) FW ;
    - IO_BOND_u_pad_branch3_txd_0 bondpad_70x70 + FIXED ( 70000 884000 ) FW ;
    - IO_BOND_u_pad_branch3_txd_1 bondpad_70x70 + FIXED ( 70000 976000 ) FW ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 1160000 2158000 ) FS ;
    - IO_BOND_u_pad_iovdd_e0 bondpad_70x70 + FIXED ( 2158000 1897000 ) W ;
    - IO_BOND_u_pad_iovdd_n0 bondpad_70x70 + FIXED ( 331000 2158000 ) FS ;
    - IO_BOND_u_pad_iovdd_n1 bondpad_70x70 + FIXED ( 1897000 2158000 ) FS ;
    - IO_BOND_u_pad_iovdd_s0 bondpad_70x70 + FIXED ( 884000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_w0 bondpad_70x70 + FIXED ( 70000 1897000 ) FW ;
    - IO_BOND_u_pad_iovss_e0 bondpad_70x70 + FIXED ( 2158000 331000 ) W ;
    - IO_BOND_u_pad_iovss_n0 bondpad_70x70 + FIXED ( 976000 2158000 ) FS ;
    - IO_BOND_u_pad_iovss_s0 bondpad_70x70 + FIXED ( 331000 70000 ) N ;
    - IO_BOND_u_pad_iovss_s1 bondpad_70x70 + FIXED ( 1897000 70000 ) N ;
    - IO_BOND_u_pad_iovss_w0 bondpad_70x70 + FIXED ( 70000 331000 ) FW ;
    - IO_BOND_u_pad_led_link_0 bondpad_70x70 + FIXED ( 423000 70000 ) N ;
    - IO_BOND_u_pad_led_link_1 bondpad_70x70 + FIXED ( 515000 70000 ) N ;
    - IO_BOND_u_pad_led_link_2 bondpad_70x70 + FIXED ( 700000 70000 ) N ;
    - IO_BOND_u_pad_led_link_3 bondpad_70x70 + FIXED ( 792000 70000 ) N ;
    - IO_BOND_u_pad_mdc bondpad_70x70 + FIXED ( 1437000 2158000 ) FS ;
    - IO_BOND_u_pad_mdio bondpad_70x70 + FIXED ( 884000 2158000 ) FS ;
    - IO_BOND_u_pad_ref_clk bondpad_70x70 + FIXED ( 1068000 2158000 ) FS ;
    - IO_BOND_u_pad_reset_n bondpad_70x70 + FIXED ( 1344000 2158000 ) FS ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 1621000 70000 ) N ;
    - IO_BOND_u_pad_sync_0 bondpad_70x70 + FIXED ( 976000 70000 ) N ;
    - IO_BOND_u_pad_sync_1 bondpad_70x70 + FIXED ( 1068000 70000 ) N ;
    - IO_BOND_u_pad_sync_2 bondpad_70x70 + FIXED ( 1252000 70000 ) N ;
    - IO_BOND_u_pad_sync_3 bondpad_70x70 + FIXED ( 1344000 70000 ) N ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 1529000 70000 ) N ;
    - IO_BOND_u_pad_trunk_crs_dv bondpad_70x70 + FIXED ( 607000 2158000 ) FS ;
    - IO_BOND_u_pad_trunk_rx_er bondpad_70x70 + FIXED ( 792000 2158000 ) FS ;
    - IO_BOND_u_pad_trunk_rxd_0 bondpad_70x70 + FIXED ( 423000 2158000 ) FS ;
    - IO_BOND_u_pad_trunk_rxd_1 bondpad_70x70 + FIXED ( 515000 2158000 ) FS ;
    - IO_BOND_u_pad_trunk_tx_en bondpad_70x70 + FIXED ( 1805000 2158000 ) FS ;
    - IO_BOND_u_pad_trunk_txd_0 bondpad_70x70 + FIXED ( 1621000 2158000 ) FS ;
    - IO_BOND_u_pad_trunk_txd_1 bondpad_70x70 + FIXED ( 1713000 2158000 ) FS ;
    - IO_BOND_u_pad_vdd_e0 bondpad_70x70 + FIXED ( 2158000 1437000 ) W ;
    - IO_BOND_u_pad_vdd_n0 bondpad_70x70 + FIXED ( 700000 2158000 ) FS ;
    - IO_BOND_u_pad_vdd_n1 bondpad_70x70 + FIXED ( 1529000 2158000 ) FS ;
    - IO_BOND_u_pad_vdd_s0 bondpad_70x70 + FIXED ( 1160000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w0 bondpad_70x70 + FIXED ( 70000 1437000 ) FW ;
    - IO_BOND_u_pad_vss_e0 bondpad_70x70 + FIXED ( 2158000 792000 ) W ;
    - IO_BOND_u_pad_vss_n0 bondpad_70x70 + FIXED ( 1252000 2158000 ) FS ;
    - IO_BOND_u_pad_vss_s0 bondpad_70x70 + FIXED ( 607000 70000 ) N ;
    - IO_BOND_u_pad_vss_s1 bondpad_70x70 + FIXED ( 1437000 70000 ) N ;
    - IO_BOND_u_pad_vss_w0 bondpad_70x70 + FIXED ( 70000 792000 ) FW ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 1978000 1978000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 1978000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 1978000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_core.u_bank_port_0.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1493880 1205820 ) FS ;
    - u_core.u_bank_port_1.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1493880 1496880 ) N ;
    - u_core.u_bank_port_2.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1493880 389340 ) N ;
    - u_core.u_bank_port_3.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1493880 680400 ) N ;
    - u_core.u_bank_port_4.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 388020 1205820 ) FS ;
    - u_core.u_bank_port_5.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 388020 1496880 ) N ;
    - u_core.u_bank_port_6.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 388020 389340 ) FS ;
    - u_core.u_bank_port_7.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 388020 680400 ) N ;
    - u_core.u_trunk_buffers.u_sram_0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 682860 1719900 ) N ;
    - u_core.u_trunk_buffers.u_sram_1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1199040 1719900 ) N ;
    - u_pad_bist_done sg13g2_IOPadOut16mA + FIXED ( 1708000 140000 ) N ;
    - u_pad_bist_fail sg13g2_IOPadOut16mA + FIXED ( 1800000 140000 ) N ;
    - u_pad_branch0_crs_dv sg13g2_IOPadIn + FIXED ( 1978000 1616000 ) W ;
    - u_pad_branch0_rx_er sg13g2_IOPadIn + FIXED ( 1978000 1524000 ) W ;
    - u_pad_branch0_rxd_0 sg13g2_IOPadIn + FIXED ( 1978000 1800000 ) W ;
    - u_pad_branch0_rxd_1 sg13g2_IOPadIn + FIXED ( 1978000 1708000 ) W ;
    - u_pad_branch0_tx_en sg13g2_IOPadOut16mA + FIXED ( 1978000 1155000 ) W ;
    - u_pad_branch0_txd_0 sg13g2_IOPadOut16mA + FIXED ( 1978000 1339000 ) W ;
    - u_pad_branch0_txd_1 sg13g2_IOPadOut16mA + FIXED ( 1978000 1247000 ) W ;
    - u_pad_branch1_crs_dv sg13g2_IOPadIn + FIXED ( 1978000 602000 ) W ;
    - u_pad_branch1_rx_er sg13g2_IOPadIn + FIXED ( 1978000 695000 ) W ;
    - u_pad_branch1_rxd_0 sg13g2_IOPadIn + FIXED ( 1978000 418000 ) W ;
    - u_pad_branch1_rxd_1 sg13g2_IOPadIn + FIXED ( 1978000 510000 ) W ;
    - u_pad_branch1_tx_en sg13g2_IOPadOut16mA + FIXED ( 1978000 1063000 ) W ;
    - u_pad_branch1_txd_0 sg13g2_IOPadOut16mA + FIXED ( 1978000 879000 ) W ;
    - u_pad_branch1_txd_1 sg13g2_IOPadOut16mA + FIXED ( 1978000 971000 ) W ;
    - u_pad_branch2_crs_dv sg13g2_IOPadIn + FIXED ( 140000 1616000 ) FW ;
    - u_pad_branch2_rx_er sg13g2_IOPadIn + FIXED ( 140000 1524000 ) FW ;
    - u_pad_branch2_rxd_0 sg13g2_IOPadIn + FIXED ( 140000 1800000 ) FW ;
    - u_pad_branch2_rxd_1 sg13g2_IOPadIn + FIXED ( 140000 1708000 ) FW ;
    - u_pad_branch2_tx_en sg13g2_IOPadOut16mA + FIXED ( 140000 1155000 ) FW ;
    - u_pad_branch2_txd_0 sg13g2_IOPadOut16mA + FIXED ( 140000 1339000 ) FW ;
    - u_pad_branch2_txd_1 sg13g2_IOPadOut16mA + FIXED ( 140000 1247000 ) FW ;
    - u_pad_branch3_crs_dv sg13g2_IOPadIn + FIXED ( 140000 602000 ) FW ;
    - u_pad_branch3_rx_er sg13g2_IOPadIn + FIXED ( 140000 695000 ) FW ;
    - u_pad_branch3_rxd_0 sg13g2_IOPadIn + FIXED ( 140000 418000 ) FW ;
    - u_pad_branch3_rxd_1 sg13g2_IOPadIn + FIXED ( 140000 510000 ) FW ;
    - u_pad_branch3_tx_en sg13g2_IOPadOut16mA + FIXED ( 140000 1063000 ) FW ;
    - u_pad_branch3_txd_0 sg13g2_IOPadOut16mA + FIXED ( 140000 879000 ) FW ;
    - u_pad_branch3_txd_1 sg13g2_IOPadOut16mA + FIXED ( 140000 971000 ) FW ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1155000 1978000 ) FS ;
    - u_pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 1978000 1892000 ) W ;
    - u_pad_iovdd_n0 sg13g2_IOPadIOVdd + FIXED ( 326000 1978000 ) FS ;
    - u_pad_iovdd_n1 sg13g2_IOPadIOVdd + FIXED ( 1892000 1978000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 879000 140000 ) N ;
    - u_pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 140000 1892000 ) FW ;
    - u_pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 1978000 326000 ) W ;
    - u_pad_iovss_n0 sg13g2_IOPadIOVss + FIXED ( 971000 1978000 ) FS ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 326000 140000 ) N ;
    - u_pad_iovss_s1 sg13g2_IOPadIOVss + FIXED ( 1892000 140000 ) N ;
    - u_pad_iovss_w0 sg13g2_IOPadIOVss + FIXED ( 140000 326000 ) FW ;
    - u_pad_led_link_0 sg13g2_IOPadOut16mA + FIXED ( 418000 140000 ) N ;
    - u_pad_led_link_1 sg13g2_IOPadOut16mA + FIXED ( 510000 140000 ) N ;
    - u_pad_led_link_2 sg13g2_IOPadOut16mA + FIXED ( 695000 140000 ) N ;
    - u_pad_led_link_3 sg13g2_IOPadOut16mA + FIXED ( 787000 140000 ) N ;
    - u_pad_mdc sg13g2_IOPadOut16mA + FIXED ( 1432000 1978000 ) FS ;
    - u_pad_mdio sg13g2_IOPadInOut16mA + FIXED ( 879000 1978000 ) FS ;
    - u_pad_ref_clk sg13g2_IOPadIn + FIXED ( 1063000 1978000 ) FS ;
    - u_pad_reset_n sg13g2_IOPadIn + FIXED ( 1339000 1978000 ) FS ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1616000 140000 ) N ;
    - u_pad_sync_0 sg13g2_IOPadOut16mA + FIXED ( 971000 140000 ) N ;
    - u_pad_sync_1 sg13g2_IOPadOut16mA + FIXED ( 1063000 140000 ) N ;
    - u_pad_sync_2 sg13g2_IOPadOut16mA + FIXED ( 1247000 140000 ) N ;
    - u_pad_sync_3 sg13g2_IOPadOut16mA + FIXED ( 1339000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1524000 140000 ) N ;
    - u_pad_trunk_crs_dv sg13g2_IOPadIn + FIXED ( 602000 1978000 ) FS ;
    - u_pad_trunk_rx_er sg13g2_IOPadIn + FIXED ( 787000 1978000 ) FS ;
    - u_pad_trunk_rxd_0 sg13g2_IOPadIn + FIXED ( 418000 1978000 ) FS ;
    - u_pad_trunk_rxd_1 sg13g2_IOPadIn + FIXED ( 510000 1978000 ) FS ;
    - u_pad_trunk_tx_en sg13g2_IOPadOut16mA + FIXED ( 1800000 1978000 ) FS ;
    - u_pad_trunk_txd_0 sg13g2_IOPadOut16mA + FIXED ( 1616000 1978000 ) FS ;
    - u_pad_trunk_txd_1 sg13g2_IOPadOut16mA + FIXED ( 1708000 1978000 ) FS ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 1978000 1432000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 695000 1978000 ) FS ;
    - u_pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 1524000 1978000 ) FS ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 1155000 140000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 1432000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 1978000 787000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 1247000 1978000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 602000 140000 ) N ;
    - u_pad_vss_s1 sg13g2_IOPadVss + FIXED ( 1432000 140000 ) N ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 787000 ) FW ;
END COMPONENTS
BLOCKAGES 18 ;
    - PLACEMENT RECT ( 363020 364340 ) ( 829660 585680 ) ;
    - PLACEMENT + SOFT RECT ( 363020 585680 ) ( 408020 675400 ) ;
    - PLACEMENT RECT ( 363020 675400 ) ( 829660 896740 ) ;
    - PLACEMENT RECT ( 363020 1180820 ) ( 829660 1402160 ) ;
    - PLACEMENT + SOFT RECT ( 363020 1402160 ) ( 408020 1491880 ) ;
    - PLACEMENT RECT ( 363020 1491880 ) ( 829660 1713220 ) ;
    - PLACEMENT RECT ( 657860 1714900 ) ( 1124500 1935360 ) ;
    - PLACEMENT + SOFT RECT ( 784660 585680 ) ( 829660 675400 ) ;
    - PLACEMENT + SOFT RECT ( 784660 1402160 ) ( 829660 1491880 ) ;
    - PLACEMENT RECT ( 1174040 1714900 ) ( 1640680 1935360 ) ;
    - PLACEMENT RECT ( 1468880 364340 ) ( 1935360 585680 ) ;
    - PLACEMENT + SOFT RECT ( 1468880 585680 ) ( 1513880 675400 ) ;
    - PLACEMENT RECT ( 1468880 675400 ) ( 1935360 896740 ) ;
    - PLACEMENT RECT ( 1468880 1180820 ) ( 1935360 1402160 ) ;
    - PLACEMENT + SOFT RECT ( 1468880 1402160 ) ( 1513880 1491880 ) ;
    - PLACEMENT RECT ( 1468880 1491880 ) ( 1935360 1713220 ) ;
    - PLACEMENT + SOFT RECT ( 1890520 585680 ) ( 1935360 675400 ) ;
    - PLACEMENT + SOFT RECT ( 1890520 1402160 ) ( 1935360 1491880 ) ;
END BLOCKAGES
END DESIGN
