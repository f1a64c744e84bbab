Seedeater-SSR pad list
======================

This list is written by ``make pad-list`` with ``scripts/pad_list.py`` from ``build/ssr_chip/final.def``. Change the
layout or the script and write it again, rather than editing it.

The die has 87 pads in one ring, 69 for signals and 18 for the supplies. Every signal pad is a 3.3 V I/O cell whose core
side runs at 1.2 V. The core supply pads (``VDD`` and ``VSS``) feed the 1.2 V core ring, and the I/O supply pads
(``IOVDD`` and ``IOVSS``) feed the 3.3 V buses of the pad ring. Each pad's bond pad is a 70 um square on TopMetal2
between its cell and the die edge.

Pads are numbered counter-clockwise seen from above, starting at the west end of the south side, so the south side runs
west to east, the east side south to north, the north side east to west and the west side north to south. The position
along a side is the bond pad centre's distance from the die corner at which the side begins in that order. Bond pad
centres are in die coordinates, with the origin at the die's south-west corner.

The south order is this design's own. It stays open until it is confirmed against the flash-stack board.

.. csv-table:: Pads in package order
   :header: "Number", "Side", "Along (um)", "Bond pad x (um)", "Bond pad y (um)", "Pad cell", "Port or net", "Direction", "Drive", "Domain"
   :widths: 6, 6, 8, 8, 8, 16, 12, 11, 6, 9

   1,south,365.00,365.00,105.00,sg13g2_IOPadIOVdd,IOVDD,power,none,I/O 3.3 V
   2,south,455.00,455.00,105.00,sg13g2_IOPadVss,VSS,ground,none,core 1.2 V
   3,south,545.00,545.00,105.00,sg13g2_IOPadIn,nand0_rb_n,input,input,I/O 3.3 V
   4,south,635.00,635.00,105.00,sg13g2_IOPadOut16mA,nand0_re_n,output,16 mA,I/O 3.3 V
   5,south,725.00,725.00,105.00,sg13g2_IOPadOut16mA,nand0_ce_n[0],output,16 mA,I/O 3.3 V
   6,south,815.00,815.00,105.00,sg13g2_IOPadOut16mA,nand0_ce_n[1],output,16 mA,I/O 3.3 V
   7,south,905.00,905.00,105.00,sg13g2_IOPadOut16mA,nand0_cle,output,16 mA,I/O 3.3 V
   8,south,995.00,995.00,105.00,sg13g2_IOPadOut16mA,nand0_ale,output,16 mA,I/O 3.3 V
   9,south,1085.00,1085.00,105.00,sg13g2_IOPadOut16mA,nand0_we_n,output,16 mA,I/O 3.3 V
   10,south,1175.00,1175.00,105.00,sg13g2_IOPadOut16mA,nand0_wp_n,output,16 mA,I/O 3.3 V
   11,south,1265.00,1265.00,105.00,sg13g2_IOPadInOut16mA,nand0_dq[0],bidirectional,16 mA,I/O 3.3 V
   12,south,1355.00,1355.00,105.00,sg13g2_IOPadInOut16mA,nand0_dq[1],bidirectional,16 mA,I/O 3.3 V
   13,south,1445.00,1445.00,105.00,sg13g2_IOPadInOut16mA,nand0_dq[2],bidirectional,16 mA,I/O 3.3 V
   14,south,1535.00,1535.00,105.00,sg13g2_IOPadInOut16mA,nand0_dq[3],bidirectional,16 mA,I/O 3.3 V
   15,south,1625.00,1625.00,105.00,sg13g2_IOPadInOut16mA,nand0_dq[4],bidirectional,16 mA,I/O 3.3 V
   16,south,1715.00,1715.00,105.00,sg13g2_IOPadInOut16mA,nand0_dq[5],bidirectional,16 mA,I/O 3.3 V
   17,south,1805.00,1805.00,105.00,sg13g2_IOPadInOut16mA,nand0_dq[6],bidirectional,16 mA,I/O 3.3 V
   18,south,1895.00,1895.00,105.00,sg13g2_IOPadInOut16mA,nand0_dq[7],bidirectional,16 mA,I/O 3.3 V
   19,south,1985.00,1985.00,105.00,sg13g2_IOPadVdd,VDD,power,none,core 1.2 V
   20,south,2075.00,2075.00,105.00,sg13g2_IOPadVss,VSS,ground,none,core 1.2 V
   21,south,2165.00,2165.00,105.00,sg13g2_IOPadIn,nand1_rb_n,input,input,I/O 3.3 V
   22,south,2255.00,2255.00,105.00,sg13g2_IOPadOut16mA,nand1_re_n,output,16 mA,I/O 3.3 V
   23,south,2345.00,2345.00,105.00,sg13g2_IOPadOut16mA,nand1_ce_n[0],output,16 mA,I/O 3.3 V
   24,south,2435.00,2435.00,105.00,sg13g2_IOPadOut16mA,nand1_ce_n[1],output,16 mA,I/O 3.3 V
   25,south,2525.00,2525.00,105.00,sg13g2_IOPadOut16mA,nand1_cle,output,16 mA,I/O 3.3 V
   26,south,2615.00,2615.00,105.00,sg13g2_IOPadOut16mA,nand1_ale,output,16 mA,I/O 3.3 V
   27,south,2705.00,2705.00,105.00,sg13g2_IOPadOut16mA,nand1_we_n,output,16 mA,I/O 3.3 V
   28,south,2795.00,2795.00,105.00,sg13g2_IOPadOut16mA,nand1_wp_n,output,16 mA,I/O 3.3 V
   29,south,2885.00,2885.00,105.00,sg13g2_IOPadInOut16mA,nand1_dq[0],bidirectional,16 mA,I/O 3.3 V
   30,south,2975.00,2975.00,105.00,sg13g2_IOPadInOut16mA,nand1_dq[1],bidirectional,16 mA,I/O 3.3 V
   31,south,3065.00,3065.00,105.00,sg13g2_IOPadInOut16mA,nand1_dq[2],bidirectional,16 mA,I/O 3.3 V
   32,south,3155.00,3155.00,105.00,sg13g2_IOPadInOut16mA,nand1_dq[3],bidirectional,16 mA,I/O 3.3 V
   33,south,3245.00,3245.00,105.00,sg13g2_IOPadInOut16mA,nand1_dq[4],bidirectional,16 mA,I/O 3.3 V
   34,south,3335.00,3335.00,105.00,sg13g2_IOPadInOut16mA,nand1_dq[5],bidirectional,16 mA,I/O 3.3 V
   35,south,3425.00,3425.00,105.00,sg13g2_IOPadInOut16mA,nand1_dq[6],bidirectional,16 mA,I/O 3.3 V
   36,south,3515.00,3515.00,105.00,sg13g2_IOPadInOut16mA,nand1_dq[7],bidirectional,16 mA,I/O 3.3 V
   37,south,3605.00,3605.00,105.00,sg13g2_IOPadVdd,VDD,power,none,core 1.2 V
   38,south,3695.00,3695.00,105.00,sg13g2_IOPadIOVss,IOVSS,ground,none,I/O 3.3 V
   39,east,393.00,3955.00,393.00,sg13g2_IOPadIOVss,IOVSS,ground,none,I/O 3.3 V
   40,east,540.00,3955.00,540.00,sg13g2_IOPadVss,VSS,ground,none,core 1.2 V
   41,east,686.00,3955.00,686.00,sg13g2_IOPadIn,test_mode,input,input,I/O 3.3 V
   42,east,832.00,3955.00,832.00,sg13g2_IOPadIn,scan_en,input,input,I/O 3.3 V
   43,east,979.00,3955.00,979.00,sg13g2_IOPadIn,scan_in[0],input,input,I/O 3.3 V
   44,east,1125.00,3955.00,1125.00,sg13g2_IOPadOut16mA,scan_out[0],output,16 mA,I/O 3.3 V
   45,east,1271.00,3955.00,1271.00,sg13g2_IOPadIn,scan_in[1],input,input,I/O 3.3 V
   46,east,1418.00,3955.00,1418.00,sg13g2_IOPadOut16mA,scan_out[1],output,16 mA,I/O 3.3 V
   47,east,1564.00,3955.00,1564.00,sg13g2_IOPadIn,scan_in[2],input,input,I/O 3.3 V
   48,east,1711.00,3955.00,1711.00,sg13g2_IOPadOut16mA,scan_out[2],output,16 mA,I/O 3.3 V
   49,east,1857.00,3955.00,1857.00,sg13g2_IOPadVdd,VDD,power,none,core 1.2 V
   50,east,2003.00,3955.00,2003.00,sg13g2_IOPadIOVdd,IOVDD,power,none,I/O 3.3 V
   51,north,386.00,3674.00,2291.00,sg13g2_IOPadIOVss,IOVSS,ground,none,I/O 3.3 V
   52,north,517.00,3543.00,2291.00,sg13g2_IOPadOut16mA,pb_clk,output,16 mA,I/O 3.3 V
   53,north,649.00,3411.00,2291.00,sg13g2_IOPadOut16mA,pb_valid,output,16 mA,I/O 3.3 V
   54,north,780.00,3280.00,2291.00,sg13g2_IOPadOut16mA,pb_last,output,16 mA,I/O 3.3 V
   55,north,912.00,3148.00,2291.00,sg13g2_IOPadOut16mA,pb_data[0],output,16 mA,I/O 3.3 V
   56,north,1043.00,3017.00,2291.00,sg13g2_IOPadOut16mA,pb_data[1],output,16 mA,I/O 3.3 V
   57,north,1175.00,2885.00,2291.00,sg13g2_IOPadOut16mA,pb_data[2],output,16 mA,I/O 3.3 V
   58,north,1307.00,2753.00,2291.00,sg13g2_IOPadOut16mA,pb_data[3],output,16 mA,I/O 3.3 V
   59,north,1438.00,2622.00,2291.00,sg13g2_IOPadOut16mA,pb_data[4],output,16 mA,I/O 3.3 V
   60,north,1570.00,2490.00,2291.00,sg13g2_IOPadOut16mA,pb_data[5],output,16 mA,I/O 3.3 V
   61,north,1701.00,2359.00,2291.00,sg13g2_IOPadOut16mA,pb_data[6],output,16 mA,I/O 3.3 V
   62,north,1833.00,2227.00,2291.00,sg13g2_IOPadOut16mA,pb_data[7],output,16 mA,I/O 3.3 V
   63,north,1964.00,2096.00,2291.00,sg13g2_IOPadVdd,VDD,power,none,core 1.2 V
   64,north,2096.00,1964.00,2291.00,sg13g2_IOPadIn,rec_data[0],input,input,I/O 3.3 V
   65,north,2227.00,1833.00,2291.00,sg13g2_IOPadIn,rec_data[1],input,input,I/O 3.3 V
   66,north,2359.00,1701.00,2291.00,sg13g2_IOPadIn,rec_data[2],input,input,I/O 3.3 V
   67,north,2490.00,1570.00,2291.00,sg13g2_IOPadIn,rec_data[3],input,input,I/O 3.3 V
   68,north,2622.00,1438.00,2291.00,sg13g2_IOPadIn,rec_data[4],input,input,I/O 3.3 V
   69,north,2753.00,1307.00,2291.00,sg13g2_IOPadIn,rec_data[5],input,input,I/O 3.3 V
   70,north,2885.00,1175.00,2291.00,sg13g2_IOPadIn,rec_data[6],input,input,I/O 3.3 V
   71,north,3017.00,1043.00,2291.00,sg13g2_IOPadIn,rec_data[7],input,input,I/O 3.3 V
   72,north,3148.00,912.00,2291.00,sg13g2_IOPadOut16mA,rec_ready,output,16 mA,I/O 3.3 V
   73,north,3280.00,780.00,2291.00,sg13g2_IOPadIn,rec_valid,input,input,I/O 3.3 V
   74,north,3411.00,649.00,2291.00,sg13g2_IOPadIn,rec_clk,input,input,I/O 3.3 V
   75,north,3543.00,517.00,2291.00,sg13g2_IOPadVss,VSS,ground,none,core 1.2 V
   76,north,3674.00,386.00,2291.00,sg13g2_IOPadIOVdd,IOVDD,power,none,I/O 3.3 V
   77,west,399.52,105.00,1997.00,sg13g2_IOPadIOVdd,IOVDD,power,none,I/O 3.3 V
   78,west,559.52,105.00,1837.00,sg13g2_IOPadOut16mA,irq,output,16 mA,I/O 3.3 V
   79,west,719.52,105.00,1677.00,sg13g2_IOPadOut16mA,spi_miso,output,16 mA,I/O 3.3 V
   80,west,878.52,105.00,1518.00,sg13g2_IOPadIn,spi_mosi,input,input,I/O 3.3 V
   81,west,1038.52,105.00,1358.00,sg13g2_IOPadIn,spi_cs_n,input,input,I/O 3.3 V
   82,west,1198.52,105.00,1198.00,sg13g2_IOPadIn,spi_sck,input,input,I/O 3.3 V
   83,west,1357.52,105.00,1039.00,sg13g2_IOPadVdd,VDD,power,none,core 1.2 V
   84,west,1517.52,105.00,879.00,sg13g2_IOPadIn,rst_n,input,input,I/O 3.3 V
   85,west,1677.52,105.00,719.00,sg13g2_IOPadIn,clk,input,input,I/O 3.3 V
   86,west,1836.52,105.00,560.00,sg13g2_IOPadVss,VSS,ground,none,core 1.2 V
   87,west,1996.52,105.00,400.00,sg13g2_IOPadIOVss,IOVSS,ground,none,I/O 3.3 V
