# the two chip enables of channel 0 trade places in the pad list
/,nand0_ce_n\[0\],/{
s//,nand0_ce_n[1],/
b
}
s/,nand0_ce_n\[1\],/,nand0_ce_n[0],/
