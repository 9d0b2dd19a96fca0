# Written by make views-ihp-eco1
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO landfall_mpl
  FOREIGN landfall_mpl 0 0 ;
  CLASS BLOCK ;
  SIZE 1774.08 BY 1118.88 ;
  PIN adc_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  638.78 0 638.98 0.96 ;
    END
  END adc_i[0]
  PIN adc_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  649.34 0 649.54 0.96 ;
    END
  END adc_i[1]
  PIN adc_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  659.9 0 660.1 0.96 ;
    END
  END adc_i[2]
  PIN adc_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  670.46 0 670.66 0.96 ;
    END
  END adc_i[3]
  PIN adc_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  681.02 0 681.22 0.96 ;
    END
  END adc_i[4]
  PIN adc_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  691.58 0 691.78 0.96 ;
    END
  END adc_i[5]
  PIN adc_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  702.62 0 702.82 0.96 ;
    END
  END adc_i[6]
  PIN adc_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  713.18 0 713.38 0.96 ;
    END
  END adc_i[7]
  PIN adc_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  723.74 0 723.94 0.96 ;
    END
  END adc_i[8]
  PIN adc_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  734.3 0 734.5 0.96 ;
    END
  END adc_i[9]
  PIN adc_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  744.86 0 745.06 0.96 ;
    END
  END adc_q[0]
  PIN adc_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  755.42 0 755.62 0.96 ;
    END
  END adc_q[1]
  PIN adc_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  766.46 0 766.66 0.96 ;
    END
  END adc_q[2]
  PIN adc_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  777.02 0 777.22 0.96 ;
    END
  END adc_q[3]
  PIN adc_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  787.58 0 787.78 0.96 ;
    END
  END adc_q[4]
  PIN adc_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  798.14 0 798.34 0.96 ;
    END
  END adc_q[5]
  PIN adc_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  808.7 0 808.9 0.96 ;
    END
  END adc_q[6]
  PIN adc_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  819.74 0 819.94 0.96 ;
    END
  END adc_q[7]
  PIN adc_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  830.3 0 830.5 0.96 ;
    END
  END adc_q[8]
  PIN adc_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  840.86 0 841.06 0.96 ;
    END
  END adc_q[9]
  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  851.42 0 851.62 0.96 ;
    END
  END adc_valid
  PIN agc_ctrl[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1437.02 0 1437.22 0.96 ;
    END
  END agc_ctrl[0]
  PIN agc_ctrl[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1454.78 0 1454.98 0.96 ;
    END
  END agc_ctrl[1]
  PIN agc_ctrl[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1472.54 0 1472.74 0.96 ;
    END
  END agc_ctrl[2]
  PIN agc_ctrl[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1490.3 0 1490.5 0.96 ;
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
        RECT  140.06 0 140.26 0.96 ;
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
        RECT  172.7 0 172.9 0.96 ;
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
        RECT  477.5 0 477.7 0.96 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  488.54 0 488.74 0.96 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  499.58 0 499.78 0.96 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  510.14 0 510.34 0.96 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  521.18 0 521.38 0.96 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  532.22 0 532.42 0.96 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  379.58 0 379.78 0.96 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  390.62 0 390.82 0.96 ;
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
        RECT  412.22 0 412.42 0.96 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  423.26 0 423.46 0.96 ;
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
        RECT  444.86 0 445.06 0.96 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  455.9 0 456.1 0.96 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  466.94 0 467.14 0.96 ;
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
        RECT  314.3 0 314.5 0.96 ;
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
        RECT  346.94 0 347.14 0.96 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  357.98 0 358.18 0.96 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  205.34 0 205.54 0.96 ;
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
        RECT  237.98 0 238.18 0.96 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  249.02 0 249.22 0.96 ;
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
        RECT  270.62 0 270.82 0.96 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  281.66 0 281.86 0.96 ;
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
        RECT  886.94 0 887.14 0.96 ;
    END
  END clk
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  975.74 0 975.94 0.96 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1108.7 0 1108.9 0.96 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1122.14 0 1122.34 0.96 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1135.1 0 1135.3 0.96 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1148.54 0 1148.74 0.96 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1161.98 0 1162.18 0.96 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1175.42 0 1175.62 0.96 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1188.38 0 1188.58 0.96 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1201.82 0 1202.02 0.96 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1215.26 0 1215.46 0.96 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1228.22 0 1228.42 0.96 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  989.18 0 989.38 0.96 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1241.66 0 1241.86 0.96 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1255.1 0 1255.3 0.96 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1268.54 0 1268.74 0.96 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1281.5 0 1281.7 0.96 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1294.94 0 1295.14 0.96 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1308.38 0 1308.58 0.96 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1321.82 0 1322.02 0.96 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1334.78 0 1334.98 0.96 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1348.22 0 1348.42 0.96 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1361.66 0 1361.86 0.96 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1002.14 0 1002.34 0.96 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1374.62 0 1374.82 0.96 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1388.06 0 1388.26 0.96 ;
    END
  END out_data[31]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1015.58 0 1015.78 0.96 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1029.02 0 1029.22 0.96 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1041.98 0 1042.18 0.96 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1055.42 0 1055.62 0.96 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1068.86 0 1069.06 0.96 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1082.3 0 1082.5 0.96 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1095.26 0 1095.46 0.96 ;
    END
  END out_data[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1401.5 0 1401.7 0.96 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  904.7 0 904.9 0.96 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1554.62 0 1554.82 0.96 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1566.14 0 1566.34 0.96 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1577.66 0 1577.86 0.96 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1589.18 0 1589.38 0.96 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1600.7 0 1600.9 0.96 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1612.22 0 1612.42 0.96 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1623.74 0 1623.94 0.96 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1635.26 0 1635.46 0.96 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1646.78 0 1646.98 0.96 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1658.3 0 1658.5 0.96 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1669.82 0 1670.02 0.96 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1681.34 0 1681.54 0.96 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1692.38 0 1692.58 0.96 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1703.9 0 1704.1 0.96 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1715.42 0 1715.62 0.96 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1726.94 0 1727.14 0.96 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1738.46 0 1738.66 0.96 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1543.58 0 1543.78 0.96 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1745.38 1117.24 1747.58 1118.88 ;
        RECT  1745.38 0 1747.58 1.64 ;
        RECT  1745.38 0 1747.58 1118.88 ;
        RECT  1644.58 1117.24 1646.78 1118.88 ;
        RECT  1644.58 0 1646.78 1.64 ;
        RECT  1644.58 0 1646.78 1118.88 ;
        RECT  1543.78 1117.24 1545.98 1118.88 ;
        RECT  1543.78 0 1545.98 1.64 ;
        RECT  1543.78 0 1545.98 1118.88 ;
        RECT  1442.98 1117.24 1445.18 1118.88 ;
        RECT  1442.98 0 1445.18 1.64 ;
        RECT  1442.98 0 1445.18 1118.88 ;
        RECT  1342.18 1117.24 1344.38 1118.88 ;
        RECT  1342.18 0 1344.38 1.64 ;
        RECT  1342.18 0 1344.38 1118.88 ;
        RECT  1241.38 1117.24 1243.58 1118.88 ;
        RECT  1241.38 0 1243.58 1.64 ;
        RECT  1241.38 0 1243.58 1118.88 ;
        RECT  1140.58 1117.24 1142.78 1118.88 ;
        RECT  1140.58 0 1142.78 1.64 ;
        RECT  1140.58 0 1142.78 1118.88 ;
        RECT  1039.78 1117.24 1041.98 1118.88 ;
        RECT  1039.78 0 1041.98 1.64 ;
        RECT  1039.78 0 1041.98 1118.88 ;
        RECT  938.98 1117.24 941.18 1118.88 ;
        RECT  938.98 0 941.18 1.64 ;
        RECT  938.98 0 941.18 1118.88 ;
        RECT  838.18 1117.24 840.38 1118.88 ;
        RECT  838.18 0 840.38 1.64 ;
        RECT  838.18 0 840.38 1118.88 ;
        RECT  737.38 1117.24 739.58 1118.88 ;
        RECT  737.38 0 739.58 1.64 ;
        RECT  737.38 0 739.58 1118.88 ;
        RECT  636.58 1117.24 638.78 1118.88 ;
        RECT  636.58 0 638.78 1.64 ;
        RECT  636.58 0 638.78 1118.88 ;
        RECT  535.78 1117.24 537.98 1118.88 ;
        RECT  535.78 0 537.98 1.64 ;
        RECT  535.78 0 537.98 1118.88 ;
        RECT  434.98 1117.24 437.18 1118.88 ;
        RECT  434.98 0 437.18 1.64 ;
        RECT  434.98 0 437.18 1118.88 ;
        RECT  334.18 1117.24 336.38 1118.88 ;
        RECT  334.18 0 336.38 1.64 ;
        RECT  334.18 0 336.38 1118.88 ;
        RECT  233.38 1117.24 235.58 1118.88 ;
        RECT  233.38 0 235.58 1.64 ;
        RECT  233.38 0 235.58 1118.88 ;
        RECT  132.58 1117.24 134.78 1118.88 ;
        RECT  132.58 0 134.78 1.64 ;
        RECT  132.58 0 134.78 1118.88 ;
        RECT  31.78 1117.24 33.98 1118.88 ;
        RECT  31.78 0 33.98 1.64 ;
        RECT  31.78 0 33.98 1118.88 ;
        RECT  1745.38 7.56 1747.58 1111.32 ;
        RECT  1644.58 7.56 1646.78 1111.32 ;
        RECT  1543.78 7.56 1545.98 1111.32 ;
        RECT  1442.98 7.56 1445.18 1111.32 ;
        RECT  1342.18 7.56 1344.38 1111.32 ;
        RECT  1241.38 7.56 1243.58 1111.32 ;
        RECT  1140.58 7.56 1142.78 1111.32 ;
        RECT  1039.78 7.56 1041.98 1111.32 ;
        RECT  938.98 7.56 941.18 1111.32 ;
        RECT  838.18 7.56 840.38 1111.32 ;
        RECT  737.38 7.56 739.58 1111.32 ;
        RECT  636.58 7.56 638.78 1111.32 ;
        RECT  535.78 7.56 537.98 1111.32 ;
        RECT  434.98 7.56 437.18 1111.32 ;
        RECT  334.18 7.56 336.38 1111.32 ;
        RECT  233.38 7.56 235.58 1111.32 ;
        RECT  132.58 7.56 134.78 1111.32 ;
        RECT  31.78 7.56 33.98 1111.32 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1694.98 1117.24 1697.18 1118.88 ;
        RECT  1694.98 0 1697.18 1.64 ;
        RECT  1694.98 0 1697.18 1118.88 ;
        RECT  1493.38 1117.24 1495.58 1118.88 ;
        RECT  1493.38 0 1495.58 1.64 ;
        RECT  1493.38 0 1495.58 1118.88 ;
        RECT  1392.58 1117.24 1394.78 1118.88 ;
        RECT  1392.58 0 1394.78 1.64 ;
        RECT  1392.58 0 1394.78 1118.88 ;
        RECT  1291.78 1117.24 1293.98 1118.88 ;
        RECT  1291.78 0 1293.98 1.64 ;
        RECT  1291.78 0 1293.98 1118.88 ;
        RECT  888.58 1117.24 890.78 1118.88 ;
        RECT  888.58 0 890.78 1.64 ;
        RECT  888.58 0 890.78 1118.88 ;
        RECT  485.38 1117.24 487.58 1118.88 ;
        RECT  485.38 0 487.58 1.64 ;
        RECT  485.38 0 487.58 1118.88 ;
        RECT  1694.98 7.56 1697.18 1111.32 ;
        RECT  1594.18 7.56 1596.38 1111.32 ;
        RECT  1493.38 7.56 1495.58 1111.32 ;
        RECT  1392.58 7.56 1394.78 1111.32 ;
        RECT  1291.78 7.56 1293.98 1111.32 ;
        RECT  1190.98 7.56 1193.18 1111.32 ;
        RECT  1090.18 7.56 1092.38 1111.32 ;
        RECT  989.38 7.56 991.58 1111.32 ;
        RECT  888.58 7.56 890.78 1111.32 ;
        RECT  787.78 7.56 789.98 1111.32 ;
        RECT  686.98 7.56 689.18 1111.32 ;
        RECT  586.18 7.56 588.38 1111.32 ;
        RECT  485.38 7.56 487.58 1111.32 ;
        RECT  384.58 7.56 386.78 1111.32 ;
        RECT  283.78 7.56 285.98 1111.32 ;
        RECT  182.98 7.56 185.18 1111.32 ;
        RECT  82.18 7.56 84.38 1111.32 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  7.68 0 1766.4 1118.88 ;
    LAYER Metal2 ;
     RECT  7.68 0 1766.4 1118.88 ;
    LAYER Metal3 ;
     RECT  7.68 0 1766.4 1118.88 ;
    LAYER Metal4 ;
     RECT  7.68 0 1766.4 1118.88 ;
    LAYER Metal5 ;
     RECT  7.68 0 1766.4 1118.88 ;
    LAYER TopMetal1 ;
     RECT  7.68 0 1766.4 1118.88 ;
  END
END landfall_mpl
END LIBRARY
