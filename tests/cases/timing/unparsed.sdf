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
        (INTERCONNECT \$gbuf\$core_clk/CLKO port.u_tx_fifo.write_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO port.u_tx_fifo.write_gray_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO port.u_tx_fifo.g_read_gray\[0\].u_sync.stages_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO port.u_tx_fifo.g_read_gray\[0\].u_sync.q_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO port.g_tx_event\[0\].u_sync.u_sync.stages_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO port.g_tx_event\[0\].u_sync.toggle_sync_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO port.u_tx_fifo.g_write_gray\[0\].u_sync.stages_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO port.u_tx_fifo.g_write_gray\[1\].u_sync.stages_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO port.u_tx_fifo.read_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO port.u_tx_fifo.count_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO port.g_tx_event\[0\].u_sync.source_toggle_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT port.u_tx_fifo.write_gray_TRELLIS_FF_Q/Q port.u_tx_fifo.g_write_gray\[0\].u_sync.stages_TRELLIS_FF_Q/M (1200:1350:1500) (1200:1350:1500))
        (INTERCONNECT port.u_tx_fifo.write_gray_TRELLIS_FF_Q_1/Q port.u_tx_fifo.g_write_gray\[1\].u_sync.stages_TRELLIS_FF_Q/M (1600:1800:2000) (1600:1800:2000))
        (INTERCONNECT port.u_tx_fifo.read_gray_TRELLIS_FF_Q/Q port.u_tx_fifo.g_read_gray\[0\].u_sync.stages_TRELLIS_FF_Q/M (900:1000) (900:1000:1100))
        (INTERCONNECT port.u_tx_fifo.g_read_gray\[0\].u_sync.stages_TRELLIS_FF_Q/Q port.u_tx_fifo.g_read_gray\[0\].u_sync.q_TRELLIS_FF_Q/M (285:324:363) (285:324:363))
        (INTERCONNECT port.g_tx_event\[0\].u_sync.source_toggle_TRELLIS_FF_Q/Q port.g_tx_event\[0\].u_sync.u_sync.stages_TRELLIS_FF_Q/M (1000:1100:1200) (1000:1100:1200))
        (INTERCONNECT port.g_tx_event\[0\].u_sync.u_sync.stages_TRELLIS_FF_Q/Q port.g_tx_event\[0\].u_sync.toggle_sync_TRELLIS_FF_Q/M (285:324:363) (285:324:363))
        (INTERCONNECT port.u_tx_fifo.read_gray_TRELLIS_FF_Q/Q port.u_tx_fifo.count_LUT4_Z/A (137:169:201) (137:169:201))
        (INTERCONNECT port.u_tx_fifo.g_write_gray\[0\].u_sync.stages_TRELLIS_FF_Q/Q port.u_tx_fifo.count_LUT4_Z/B (300:350:400) (300:350:400))
        (INTERCONNECT port.u_tx_fifo.count_LUT4_Z/F port.u_tx_fifo.count_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.u_tx_fifo.write_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.u_tx_fifo.write_gray_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.u_tx_fifo.g_read_gray\[0\].u_sync.stages_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.u_tx_fifo.g_read_gray\[0\].u_sync.q_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.g_tx_event\[0\].u_sync.u_sync.stages_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.g_tx_event\[0\].u_sync.toggle_sync_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.u_tx_fifo.g_write_gray\[0\].u_sync.stages_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.u_tx_fifo.g_write_gray\[1\].u_sync.stages_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.u_tx_fifo.read_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.g_tx_event\[0\].u_sync.source_toggle_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE port.u_tx_fifo.count_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE port.u_tx_fifo.count_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$core_clk)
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
)
