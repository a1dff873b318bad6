`verilator_config
// Keep the tile one module for all its instances
no_inline -module "rne_tile"
