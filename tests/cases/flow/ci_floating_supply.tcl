# Takes the first standard cell off VDD.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL"} { $pin disconnect; break }
}
