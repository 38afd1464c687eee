source flow/load.tcl

load_stage floorplan

# A spare buffer whose supply pin was tied to ground by hand stays there,
# since the global connection leaves pins that are already on a net.
set block [ord::get_db_block]
set ground [odb::dbNet_create $block VSS]
$ground setSpecial
$ground setSigType GROUND
set spare [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_buffer]
[$spare findITerm VDD] connect $ground

connect_supplies
