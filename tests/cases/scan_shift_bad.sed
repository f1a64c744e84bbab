# the partition's first scan flop keeps taking its functional input while shifting
# After routing, scan_in reaches that flop through an input buffer, so the hold space keeps the net
# that feeds it, scan_in itself until such a buffer turns up.
1{x;s/^$/scan_in/;x;}
/\.A(scan_in),$/{n;h;x;s/.*\.X(\([^)]*\)).*/\1/;x;}
/\.SCD(/{
G
/\.SCD(\([^)]*\))[^\n]*\n\1$/!{s/\n.*//;b;}
s/\n.*//
:statement
/;/!{N;b statement;}
s/\.SCE([^)]*)/.SCE(1'b0)/
}
# one flash data driver on whatever test_mode says
/ u_pad_nand0_dq_3 (/,/;/s/\.c2p_en([^)]*)/.c2p_en(1'b1)/
