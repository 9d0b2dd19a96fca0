# Written by make views-ihp
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO landfall_mpl
  FOREIGN landfall_mpl 0 0 ;
  CLASS BLOCK ;
  SIZE 1775.52 BY 1115.1 ;
  PIN adc_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  639.26 0 639.46 0.96 ;
    END
  END adc_i[0]
  PIN adc_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  649.82 0 650.02 0.96 ;
    END
  END adc_i[1]
  PIN adc_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  660.38 0 660.58 0.96 ;
    END
  END adc_i[2]
  PIN adc_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  670.94 0 671.14 0.96 ;
    END
  END adc_i[3]
  PIN adc_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  681.5 0 681.7 0.96 ;
    END
  END adc_i[4]
  PIN adc_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  692.54 0 692.74 0.96 ;
    END
  END adc_i[5]
  PIN adc_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  703.1 0 703.3 0.96 ;
    END
  END adc_i[6]
  PIN adc_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  713.66 0 713.86 0.96 ;
    END
  END adc_i[7]
  PIN adc_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  724.22 0 724.42 0.96 ;
    END
  END adc_i[8]
  PIN adc_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  734.78 0 734.98 0.96 ;
    END
  END adc_i[9]
  PIN adc_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  745.82 0 746.02 0.96 ;
    END
  END adc_q[0]
  PIN adc_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  756.38 0 756.58 0.96 ;
    END
  END adc_q[1]
  PIN adc_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  766.94 0 767.14 0.96 ;
    END
  END adc_q[2]
  PIN adc_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  777.5 0 777.7 0.96 ;
    END
  END adc_q[3]
  PIN adc_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  788.06 0 788.26 0.96 ;
    END
  END adc_q[4]
  PIN adc_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  799.1 0 799.3 0.96 ;
    END
  END adc_q[5]
  PIN adc_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  809.66 0 809.86 0.96 ;
    END
  END adc_q[6]
  PIN adc_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  820.22 0 820.42 0.96 ;
    END
  END adc_q[7]
  PIN adc_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  830.78 0 830.98 0.96 ;
    END
  END adc_q[8]
  PIN adc_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  841.34 0 841.54 0.96 ;
    END
  END adc_q[9]
  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  852.38 0 852.58 0.96 ;
    END
  END adc_valid
  PIN agc_ctrl[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1437.98 0 1438.18 0.96 ;
    END
  END agc_ctrl[0]
  PIN agc_ctrl[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1455.74 0 1455.94 0.96 ;
    END
  END agc_ctrl[1]
  PIN agc_ctrl[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1473.5 0 1473.7 0.96 ;
    END
  END agc_ctrl[2]
  PIN agc_ctrl[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1491.26 0 1491.46 0.96 ;
    END
  END agc_ctrl[3]
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  85.82 0 86.02 0.96 ;
    END
  END cfg_ack
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  107.42 0 107.62 0.96 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  118.46 0 118.66 0.96 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  129.5 0 129.7 0.96 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  140.54 0 140.74 0.96 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  151.1 0 151.3 0.96 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  162.14 0 162.34 0.96 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  173.18 0 173.38 0.96 ;
    END
  END cfg_addr[6]
  PIN cfg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  183.74 0 183.94 0.96 ;
    END
  END cfg_addr[7]
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  53.18 0 53.38 0.96 ;
    END
  END cfg_clk
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  369.02 0 369.22 0.96 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  477.98 0 478.18 0.96 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  489.02 0 489.22 0.96 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  500.06 0 500.26 0.96 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  510.62 0 510.82 0.96 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  521.66 0 521.86 0.96 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  532.7 0 532.9 0.96 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  380.06 0 380.26 0.96 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  391.1 0 391.3 0.96 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  401.66 0 401.86 0.96 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  412.7 0 412.9 0.96 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  423.74 0 423.94 0.96 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  434.3 0 434.5 0.96 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  445.34 0 445.54 0.96 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  456.38 0 456.58 0.96 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  467.42 0 467.62 0.96 ;
    END
  END cfg_rdata[9]
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  74.78 0 74.98 0.96 ;
    END
  END cfg_req
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  64.22 0 64.42 0.96 ;
    END
  END cfg_rst_n
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  194.78 0 194.98 0.96 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  303.74 0 303.94 0.96 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  314.78 0 314.98 0.96 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  325.34 0 325.54 0.96 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  336.38 0 336.58 0.96 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  347.42 0 347.62 0.96 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  358.46 0 358.66 0.96 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  205.82 0 206.02 0.96 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  216.38 0 216.58 0.96 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  227.42 0 227.62 0.96 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  238.46 0 238.66 0.96 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  249.5 0 249.7 0.96 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  260.06 0 260.26 0.96 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  271.1 0 271.3 0.96 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  282.14 0 282.34 0.96 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  292.7 0 292.9 0.96 ;
    END
  END cfg_wdata[9]
  PIN cfg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  96.86 0 97.06 0.96 ;
    END
  END cfg_we
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  887.9 0 888.1 0.96 ;
    END
  END clk
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  976.22 0 976.42 0.96 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1109.66 0 1109.86 0.96 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1123.1 0 1123.3 0.96 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1136.06 0 1136.26 0.96 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1149.5 0 1149.7 0.96 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1162.94 0 1163.14 0.96 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1176.38 0 1176.58 0.96 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1189.34 0 1189.54 0.96 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1202.78 0 1202.98 0.96 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1216.22 0 1216.42 0.96 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1229.66 0 1229.86 0.96 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  989.66 0 989.86 0.96 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1242.62 0 1242.82 0.96 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1256.06 0 1256.26 0.96 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1269.5 0 1269.7 0.96 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1282.94 0 1283.14 0.96 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1295.9 0 1296.1 0.96 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1309.34 0 1309.54 0.96 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1322.78 0 1322.98 0.96 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1335.74 0 1335.94 0.96 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1349.18 0 1349.38 0.96 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1362.62 0 1362.82 0.96 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1003.1 0 1003.3 0.96 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1376.06 0 1376.26 0.96 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1389.02 0 1389.22 0.96 ;
    END
  END out_data[31]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1016.54 0 1016.74 0.96 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1029.5 0 1029.7 0.96 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1042.94 0 1043.14 0.96 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1056.38 0 1056.58 0.96 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1069.82 0 1070.02 0.96 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1082.78 0 1082.98 0.96 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1096.22 0 1096.42 0.96 ;
    END
  END out_data[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1402.46 0 1402.66 0.96 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  905.18 0 905.38 0.96 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1556.06 0 1556.26 0.96 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1567.58 0 1567.78 0.96 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1579.1 0 1579.3 0.96 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1590.62 0 1590.82 0.96 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1602.14 0 1602.34 0.96 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1613.66 0 1613.86 0.96 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1625.18 0 1625.38 0.96 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1636.7 0 1636.9 0.96 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1648.22 0 1648.42 0.96 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1659.26 0 1659.46 0.96 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1670.78 0 1670.98 0.96 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1682.3 0 1682.5 0.96 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1693.82 0 1694.02 0.96 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1705.34 0 1705.54 0.96 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1716.86 0 1717.06 0.96 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1728.38 0 1728.58 0.96 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1739.9 0 1740.1 0.96 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1544.54 0 1544.74 0.96 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1745.38 1113.46 1747.58 1115.1 ;
        RECT  1745.38 0 1747.58 1.64 ;
        RECT  1745.38 0 1747.58 1115.1 ;
        RECT  1644.58 1113.46 1646.78 1115.1 ;
        RECT  1644.58 0 1646.78 1.64 ;
        RECT  1644.58 0 1646.78 1115.1 ;
        RECT  1543.78 1113.46 1545.98 1115.1 ;
        RECT  1543.78 0 1545.98 1.64 ;
        RECT  1543.78 0 1545.98 1115.1 ;
        RECT  1442.98 1113.46 1445.18 1115.1 ;
        RECT  1442.98 0 1445.18 1.64 ;
        RECT  1442.98 0 1445.18 1115.1 ;
        RECT  1342.18 1113.46 1344.38 1115.1 ;
        RECT  1342.18 0 1344.38 1.64 ;
        RECT  1342.18 0 1344.38 1115.1 ;
        RECT  1241.38 1113.46 1243.58 1115.1 ;
        RECT  1241.38 0 1243.58 1.64 ;
        RECT  1241.38 0 1243.58 1115.1 ;
        RECT  1140.58 1113.46 1142.78 1115.1 ;
        RECT  1140.58 0 1142.78 1.64 ;
        RECT  1140.58 0 1142.78 1115.1 ;
        RECT  1039.78 1113.46 1041.98 1115.1 ;
        RECT  1039.78 0 1041.98 1.64 ;
        RECT  1039.78 0 1041.98 1115.1 ;
        RECT  938.98 1113.46 941.18 1115.1 ;
        RECT  938.98 0 941.18 1.64 ;
        RECT  938.98 0 941.18 1115.1 ;
        RECT  838.18 1113.46 840.38 1115.1 ;
        RECT  838.18 0 840.38 1.64 ;
        RECT  838.18 0 840.38 1115.1 ;
        RECT  737.38 1113.46 739.58 1115.1 ;
        RECT  737.38 0 739.58 1.64 ;
        RECT  737.38 0 739.58 1115.1 ;
        RECT  636.58 1113.46 638.78 1115.1 ;
        RECT  636.58 0 638.78 1.64 ;
        RECT  636.58 0 638.78 1115.1 ;
        RECT  535.78 1113.46 537.98 1115.1 ;
        RECT  535.78 0 537.98 1.64 ;
        RECT  535.78 0 537.98 1115.1 ;
        RECT  434.98 1113.46 437.18 1115.1 ;
        RECT  434.98 0 437.18 1.64 ;
        RECT  434.98 0 437.18 1115.1 ;
        RECT  334.18 1113.46 336.38 1115.1 ;
        RECT  334.18 0 336.38 1.64 ;
        RECT  334.18 0 336.38 1115.1 ;
        RECT  233.38 1113.46 235.58 1115.1 ;
        RECT  233.38 0 235.58 1.64 ;
        RECT  233.38 0 235.58 1115.1 ;
        RECT  132.58 1113.46 134.78 1115.1 ;
        RECT  132.58 0 134.78 1.64 ;
        RECT  132.58 0 134.78 1115.1 ;
        RECT  31.78 1113.46 33.98 1115.1 ;
        RECT  31.78 0 33.98 1.64 ;
        RECT  31.78 0 33.98 1115.1 ;
        RECT  1745.38 7.56 1747.58 1107.54 ;
        RECT  1644.58 7.56 1646.78 1107.54 ;
        RECT  1543.78 7.56 1545.98 1107.54 ;
        RECT  1442.98 7.56 1445.18 1107.54 ;
        RECT  1342.18 7.56 1344.38 1107.54 ;
        RECT  1241.38 7.56 1243.58 1107.54 ;
        RECT  1140.58 7.56 1142.78 1107.54 ;
        RECT  1039.78 7.56 1041.98 1107.54 ;
        RECT  938.98 7.56 941.18 1107.54 ;
        RECT  838.18 7.56 840.38 1107.54 ;
        RECT  737.38 7.56 739.58 1107.54 ;
        RECT  636.58 7.56 638.78 1107.54 ;
        RECT  535.78 7.56 537.98 1107.54 ;
        RECT  434.98 7.56 437.18 1107.54 ;
        RECT  334.18 7.56 336.38 1107.54 ;
        RECT  233.38 7.56 235.58 1107.54 ;
        RECT  132.58 7.56 134.78 1107.54 ;
        RECT  31.78 7.56 33.98 1107.54 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1694.98 1113.46 1697.18 1115.1 ;
        RECT  1694.98 0 1697.18 1.64 ;
        RECT  1694.98 0 1697.18 1115.1 ;
        RECT  1594.18 1113.46 1596.38 1115.1 ;
        RECT  1594.18 0 1596.38 1.64 ;
        RECT  1594.18 0 1596.38 1115.1 ;
        RECT  1493.38 1113.46 1495.58 1115.1 ;
        RECT  1493.38 0 1495.58 1.64 ;
        RECT  1493.38 0 1495.58 1115.1 ;
        RECT  1392.58 1113.46 1394.78 1115.1 ;
        RECT  1392.58 0 1394.78 1.64 ;
        RECT  1392.58 0 1394.78 1115.1 ;
        RECT  1291.78 1113.46 1293.98 1115.1 ;
        RECT  1291.78 0 1293.98 1.64 ;
        RECT  1291.78 0 1293.98 1115.1 ;
        RECT  1190.98 1113.46 1193.18 1115.1 ;
        RECT  1190.98 0 1193.18 1.64 ;
        RECT  1190.98 0 1193.18 1115.1 ;
        RECT  1090.18 1113.46 1092.38 1115.1 ;
        RECT  1090.18 0 1092.38 1.64 ;
        RECT  1090.18 0 1092.38 1115.1 ;
        RECT  989.38 1113.46 991.58 1115.1 ;
        RECT  989.38 0 991.58 1.64 ;
        RECT  989.38 0 991.58 1115.1 ;
        RECT  888.58 1113.46 890.78 1115.1 ;
        RECT  888.58 0 890.78 1.64 ;
        RECT  888.58 0 890.78 1115.1 ;
        RECT  787.78 1113.46 789.98 1115.1 ;
        RECT  787.78 0 789.98 1.64 ;
        RECT  787.78 0 789.98 1115.1 ;
        RECT  686.98 1113.46 689.18 1115.1 ;
        RECT  686.98 0 689.18 1.64 ;
        RECT  686.98 0 689.18 1115.1 ;
        RECT  586.18 1113.46 588.38 1115.1 ;
        RECT  586.18 0 588.38 1.64 ;
        RECT  586.18 0 588.38 1115.1 ;
        RECT  485.38 1113.46 487.58 1115.1 ;
        RECT  485.38 0 487.58 1.64 ;
        RECT  485.38 0 487.58 1115.1 ;
        RECT  384.58 1113.46 386.78 1115.1 ;
        RECT  384.58 0 386.78 1.64 ;
        RECT  384.58 0 386.78 1115.1 ;
        RECT  283.78 1113.46 285.98 1115.1 ;
        RECT  283.78 0 285.98 1.64 ;
        RECT  283.78 0 285.98 1115.1 ;
        RECT  182.98 1113.46 185.18 1115.1 ;
        RECT  182.98 0 185.18 1.64 ;
        RECT  182.98 0 185.18 1115.1 ;
        RECT  82.18 1113.46 84.38 1115.1 ;
        RECT  82.18 0 84.38 1.64 ;
        RECT  82.18 0 84.38 1115.1 ;
        RECT  1694.98 7.56 1697.18 1107.54 ;
        RECT  1594.18 7.56 1596.38 1107.54 ;
        RECT  1493.38 7.56 1495.58 1107.54 ;
        RECT  1392.58 7.56 1394.78 1107.54 ;
        RECT  1291.78 7.56 1293.98 1107.54 ;
        RECT  1190.98 7.56 1193.18 1107.54 ;
        RECT  1090.18 7.56 1092.38 1107.54 ;
        RECT  989.38 7.56 991.58 1107.54 ;
        RECT  888.58 7.56 890.78 1107.54 ;
        RECT  787.78 7.56 789.98 1107.54 ;
        RECT  686.98 7.56 689.18 1107.54 ;
        RECT  586.18 7.56 588.38 1107.54 ;
        RECT  485.38 7.56 487.58 1107.54 ;
        RECT  384.58 7.56 386.78 1107.54 ;
        RECT  283.78 7.56 285.98 1107.54 ;
        RECT  182.98 7.56 185.18 1107.54 ;
        RECT  82.18 7.56 84.38 1107.54 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  7.68 0 1767.84 1115.1 ;
    LAYER Metal2 ;
     RECT  7.68 0 1767.84 1115.1 ;
    LAYER Metal3 ;
     RECT  7.68 0 1767.84 1115.1 ;
    LAYER Metal4 ;
     RECT  7.68 0 1767.84 1115.1 ;
    LAYER Metal5 ;
     RECT  7.68 0 1767.84 1115.1 ;
    LAYER TopMetal1 ;
     RECT  7.68 0 1767.84 1115.1 ;
  END
END landfall_mpl
END LIBRARY
