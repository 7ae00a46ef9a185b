`verilator_config
// ----------------------------------------------------------------------------
// observe.vlt : internal signals that tests watch or drive
// ----------------------------------------------------------------------------
public_flat_rw -module "ecp5_pll" -var "locked"
public_flat_rd -module "clock_reset" -var "core_rst_global"
public_flat_rd -module "clock_reset" -var "core_rst"
public_flat_rd -module "clock_reset" -var "tx_rst"
public_flat_rd -module "rgmii_port" -var "rx_port_rst"
public_flat_rd -module "rgmii_port" -var "tx_rst_local"
public_flat_rd -module "registers" -var "accessible"
public_flat_rd -module "lookup_engine" -var "state"
public_flat_rw -module "lookup_ram" -var "memory"
