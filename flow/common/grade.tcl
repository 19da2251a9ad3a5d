# Grade of the build
# GRADE names a grade other than the released one (1500 for 1.5 GHz). Its
# constraints file sets the grade's values, and is read ahead of every mode
# file, which otherwise keeps the released grade's.
set grade_sdc {}
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade_sdc constraints/grade_$::env(GRADE).sdc
    if {![file exists $grade_sdc]} { error "grade $::env(GRADE): $grade_sdc does not exist" }
}

proc read_constraints {sdc} {
    if {$::grade_sdc ne ""} { read_sdc $::grade_sdc }
    read_sdc $sdc
}
