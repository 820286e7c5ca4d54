# Bank 0 read register clocked through a delay cell

set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    if {[regexp {^u_history\.g_bank\\?\[0\\?\]\.read_register} [$inst getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "late_read_register: no read register of bank 0"
}

# Insert the delay cell in front of its clock pin
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_read_clock]
$delay setLocation {*}[$register getLocation]
$delay setPlacementStatus PLACED
set late_net [odb::dbNet_create $block late_read_clock_net]
$clock_pin disconnect
$clock_pin connect $late_net
[$delay findITerm A] connect $clock_net
[$delay findITerm X] connect $late_net
puts "late_read_register: [$register getName] clocked through [$delay getName]"
