# the partition's first scan flop keeps taking its functional input while shifting
/\.SCD(scan_in)/,/;/s/\.SCE(scan_en)/.SCE(1'b0)/
# one flash data driver on whatever test_mode says
/ u_pad_nand0_dq_3 (/,/;/s/\.c2p_en([^)]*)/.c2p_en(1'b1)/
