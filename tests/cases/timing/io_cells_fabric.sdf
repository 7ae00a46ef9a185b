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
        (INTERCONNECT qspi_sck\$tr_io/O \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKI (241:250:259) (241:250:259))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.out_word_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.io_oe_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_qspi.out_word_TRELLIS_FF_Q/Q qspi_io\[0\]\$tr_io/I (1681:1889:2098) (1681:1889:2098))
        (INTERCONNECT u_qspi.io_oe_TRELLIS_FF_Q/Q qspi_io\[0\]\$tr_io\$invert_T/A (400:450:500) (400:450:500))
        (INTERCONNECT qspi_io\[0\]\$tr_io\$invert_T/F qspi_io\[0\]\$tr_io/T (346:375:404) (346:375:404))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.shift_TRELLIS_FF_Q/CLK (118:131:144) (118:131:144))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.word_in_TRELLIS_FF_Q/CLK (97:109:121) (97:109:121))
        (INTERCONNECT \$gbuf\$qspi_sck\$TRELLIS_IO_IN/CLKO u_qspi.nibble_TRELLIS_FF_Q/CLK (136:151:166) (136:151:166))
        (INTERCONNECT qspi_io\[0\]\$tr_io/O u_qspi.shift_LUT4_Z/A (1423:1537:1651) (1423:1537:1651))
        (INTERCONNECT u_qspi.shift_LUT4_Z/F u_qspi.shift_TRELLIS_FF_Q/DI (287:309:331) (287:309:331))
        (INTERCONNECT qspi_io\[0\]\$tr_io/O u_qspi.word_in_TRELLIS_FF_Q/M (612:658:704) (612:658:704))
        (INTERCONNECT qspi_cs_n\$tr_io/O u_qspi.nibble_TRELLIS_FF_Q/LSR (2117:2279:2441) (2117:2279:2441))
        (INTERCONNECT qspi_cs_n\$tr_io/O u_qspi.io_oe_TRELLIS_FF_Q/LSR (1500:1620:1740) (1500:1620:1740))
        (INTERCONNECT \$PACKER_VCC/F net_txc\[0\]\$tr_io\$IOL/TXDATA0 (5994:6551:7109) (5994:6551:7109))
        (INTERCONNECT \$PACKER_GND/F net_txc\[0\]\$tr_io\$IOL/TXDATA1 (3955:4351:4747) (3955:4351:4747))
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
    (INSTANCE u_qspi.io_oe_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (negedge CLK) (187:203:219) (23:31:39))
      (SETUPHOLD (negedge LSR) (negedge CLK) (187:203:219) (23:31:39))
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (215:241:268))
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
      (SETUPHOLD (posedge DI) (posedge CLK) (131:142:153) (212:226:240))
      (SETUPHOLD (negedge DI) (posedge CLK) (131:142:153) (212:226:240))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_qspi.word_in_TRELLIS_FF_Q)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE qspi_io\[0\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_qspi.shift_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (163:181:199) (163:181:199))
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
    (INSTANCE qspi_io\[0\]\$tr_io)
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
)
