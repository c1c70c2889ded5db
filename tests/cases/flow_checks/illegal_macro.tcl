# A schedule SRAM half off the west edge and off the site grid
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
set master [[ord::get_db] findMaster fakeram_256x64]
set macro [odb::dbInst_create [ord::get_db_block] $master stray_sram]
$macro setOrigin [dbu -10.001] [dbu 20.003]
$macro setPlacementStatus FIRM
global_connect
