(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT net_rxc\[0\]\$tr_io/O \$gbuf\$net_rxc\[0\]\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$net_rxc\[0\]\$TRELLIS_IO_IN/CLKO net_rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT net_rxd\[0\]\$tr_io/O net_rxd\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT net_rxd\[0\]\$tr_io\$IOL/INDD net_rxd\[0\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO net_txd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO net_txc\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT net_txd\[0\]\$tr_io\$IOL/IOLDO net_txd\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT net_txc\[0\]\$tr_io\$IOL/IOLDO net_txc\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT tx_data_TRELLIS_FF_Q/Q net_txd\[0\]\$tr_io\$IOL/TXDATA0 (837:956:1075) (837:956:1075))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO tx_data_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$PACKER_VCC/F net_txc\[0\]\$tr_io\$IOL/TXDATA0 (5994:6551:7109) (5994:6551:7109))
        (INTERCONNECT \$PACKER_GND/F net_txc\[0\]\$tr_io\$IOL/TXDATA1 (3955:4351:4747) (3955:4351:4747))
        (INTERCONNECT qspi_sck\$tr_io/O \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKI (241:250:259) (241:250:259))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO qspi_io\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT qspi_io\[0\]\$tr_io/O qspi_io\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT \$PACKER_VCC/F qspi_io\[0\]\$tr_io\$IOL/CE (285:312:339) (285:312:339))
        (INTERCONNECT qspi_io\[0\]\$tr_io\$IOL/INFF u_qspi.shift_TRELLIS_FF_Q/M (612:658:704) (612:658:704))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.shift_TRELLIS_FF_Q/CLK (118:131:144) (118:131:144))
        (INTERCONNECT u_qspi.out_word_TRELLIS_FF_Q/Q qspi_io\[0\]\$tr_io\$IOL/TXDATA0 (800:880:960) (800:880:960))
        (INTERCONNECT qspi_io\[0\]\$tr_io\$IOL/IOLDO qspi_io\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_qspi.enable_TRELLIS_FF_Q/Q qspi_io\[0\]\$tr_io\$IOL/TSDATA0 (700:760:820) (700:760:820))
        (INTERCONNECT qspi_io\[0\]\$tr_io\$IOL/IOLTO qspi_io\[0\]\$tr_io/IOLTO (100:100:100) (100:100:100))
        (INTERCONNECT qspi_cs_n\$tr_io/O qspi_io\[0\]\$tr_io\$IOL/LSR (1500:1620:1740) (1500:1620:1740))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO qspi_io\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT qspi_io\[1\]\$tr_io/O qspi_io\[1\]\$tr_io\$IOL/PADDI (90:90:90) (90:90:90))
        (INTERCONNECT \$PACKER_VCC/F qspi_io\[1\]\$tr_io\$IOL/CE (285:312:339) (285:312:339))
        (INTERCONNECT qspi_io\[1\]\$tr_io\$IOL/INFF u_qspi.shift_TRELLIS_FF_Q_1/M (652:698:744) (652:698:744))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.shift_TRELLIS_FF_Q_1/CLK (118:131:144) (118:131:144))
        (INTERCONNECT u_qspi.out_word_TRELLIS_FF_Q/Q qspi_io\[1\]\$tr_io\$IOL/TXDATA0 (860:940:1020) (860:940:1020))
        (INTERCONNECT qspi_io\[1\]\$tr_io\$IOL/IOLDO qspi_io\[1\]\$tr_io/IOLDO (12000:12000:12000) (12000:12000:12000))
        (INTERCONNECT u_qspi.enable_TRELLIS_FF_Q/Q qspi_io\[1\]\$tr_io\$IOL/TSDATA0 (750:810:870) (750:810:870))
        (INTERCONNECT qspi_io\[1\]\$tr_io\$IOL/IOLTO qspi_io\[1\]\$tr_io/IOLTO (90:90:90) (90:90:90))
        (INTERCONNECT qspi_cs_n\$tr_io/O qspi_io\[1\]\$tr_io\$IOL/LSR (1580:1700:1820) (1580:1700:1820))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO qspi_io\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT qspi_io\[2\]\$tr_io/O qspi_io\[2\]\$tr_io\$IOL/PADDI (130:130:130) (130:130:130))
        (INTERCONNECT \$PACKER_VCC/F qspi_io\[2\]\$tr_io\$IOL/CE (285:312:339) (285:312:339))
        (INTERCONNECT qspi_io\[2\]\$tr_io\$IOL/INFF u_qspi.shift_TRELLIS_FF_Q_2/M (692:738:784) (692:738:784))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.shift_TRELLIS_FF_Q_2/CLK (118:131:144) (118:131:144))
        (INTERCONNECT u_qspi.out_word_TRELLIS_FF_Q/Q qspi_io\[2\]\$tr_io\$IOL/TXDATA0 (920:1000:1080) (920:1000:1080))
        (INTERCONNECT qspi_io\[2\]\$tr_io\$IOL/IOLDO qspi_io\[2\]\$tr_io/IOLDO (160:160:160) (160:160:160))
        (INTERCONNECT u_qspi.enable_TRELLIS_FF_Q/Q qspi_io\[2\]\$tr_io\$IOL/TSDATA0 (800:860:920) (800:860:920))
        (INTERCONNECT qspi_io\[2\]\$tr_io\$IOL/IOLTO qspi_io\[2\]\$tr_io/IOLTO (80:80:80) (80:80:80))
        (INTERCONNECT qspi_cs_n\$tr_io/O qspi_io\[2\]\$tr_io\$IOL/LSR (1660:1780:1900) (1660:1780:1900))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO qspi_io\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT qspi_io\[3\]\$tr_io/O qspi_io\[3\]\$tr_io\$IOL/PADDI (70:70:70) (70:70:70))
        (INTERCONNECT \$PACKER_VCC/F qspi_io\[3\]\$tr_io\$IOL/CE (285:312:339) (285:312:339))
        (INTERCONNECT qspi_io\[3\]\$tr_io\$IOL/INFF u_qspi.shift_TRELLIS_FF_Q_3/M (732:778:824) (732:778:824))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.shift_TRELLIS_FF_Q_3/CLK (118:131:144) (118:131:144))
        (INTERCONNECT u_qspi.out_word_TRELLIS_FF_Q/Q qspi_io\[3\]\$tr_io\$IOL/TXDATA0 (980:1060:1140) (980:1060:1140))
        (INTERCONNECT qspi_io\[3\]\$tr_io\$IOL/IOLDO qspi_io\[3\]\$tr_io/IOLDO (110:110:110) (110:110:110))
        (INTERCONNECT u_qspi.enable_TRELLIS_FF_Q/Q qspi_io\[3\]\$tr_io\$IOL/TSDATA0 (850:910:970) (850:910:970))
        (INTERCONNECT qspi_io\[3\]\$tr_io\$IOL/IOLTO qspi_io\[3\]\$tr_io/IOLTO (140:140:140) (140:140:140))
        (INTERCONNECT qspi_cs_n\$tr_io/O qspi_io\[3\]\$tr_io\$IOL/LSR (1740:1860:1980) (1740:1860:1980))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.out_word_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.enable_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.nibble_TRELLIS_FF_Q/CLK (136:151:166) (136:151:166))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.turn_TRELLIS_FF_Q/CLK (97:109:121) (97:109:121))
        (INTERCONNECT qspi_cs_n\$tr_io/O u_qspi.nibble_TRELLIS_FF_Q/LSR (2117:2279:2441) (2117:2279:2441))
        (INTERCONNECT qspi_io\[3\]\$tr_io/O u_qspi.turn_TRELLIS_FF_Q/M (1423:1537:1651) (1423:1537:1651))
      )
    )
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE net_rxd\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK INDD (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE net_txd\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE net_txc\[0\]\$tr_io\$IOL)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE tx_data_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE net_rxc\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE net_rxd\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE net_txd\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE net_txc\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_sck\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_cs_n\$tr_io)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$net_rxc\[0\]\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$tx_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$qspi_sck\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE qspi_io\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE qspi_io\[1\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE qspi_io\[2\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE qspi_io\[3\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (67:74:81) (263:279:295))
      (SETUPHOLD (negedge M) (posedge CLK) (67:74:81) (263:279:295))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (67:74:81) (263:279:295))
      (SETUPHOLD (negedge M) (posedge CLK) (67:74:81) (263:279:295))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (67:74:81) (263:279:295))
      (SETUPHOLD (negedge M) (posedge CLK) (67:74:81) (263:279:295))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.shift_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (67:74:81) (263:279:295))
      (SETUPHOLD (negedge M) (posedge CLK) (67:74:81) (263:279:295))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.out_word_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.enable_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.nibble_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:203:219) (23:31:39))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:203:219) (23:31:39))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.turn_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (67:74:81) (263:279:295))
      (SETUPHOLD (negedge M) (negedge CLK) (67:74:81) (263:279:295))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_io\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_io\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_io\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_io\[3\]\$tr_io)
    )
)
