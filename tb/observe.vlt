`verilator_config
// ----------------------------------------------------------------------------
// observe.vlt : internal signals that tests watch or drive
// ----------------------------------------------------------------------------
public_flat_rw -module "ecp5_pll" -var "locked"
public_flat_rd -module "clock_reset" -var "core_rst_global"
public_flat_rd -module "clock_reset" -var "core_rst"
public_flat_rd -module "clock_reset" -var "tx_rst"
public_flat_rd -module "rgmii_port" -var "rx_mac_rst"
public_flat_rd -module "rgmii_port" -var "tx_rst_local"
public_flat_rd -module "registers" -var "accessible"
public_flat_rd -module "lookup_engine" -var "state"
public_flat_rw -module "lookup_ram" -var "memory"
public_flat_rd -module "lookup_top" -var "grant"
public_flat_rd -module "lookup_top" -var "head"
public_flat_rd -module "lookup_top" -var "job_kind"
public_flat_rd -module "lookup_top" -var "job_table"
public_flat_rd -module "lookup_top" -var "response_valid"
public_flat_rd -module "decap_parser" -var "rx_valid"
public_flat_rd -module "decap_parser" -var "rx_word"
public_flat_rd -module "rgmii_port" -var "port_up"
