# Grade of the build
# GRADE names a grade other than the released one (1500 for 1.5 GHz). Its
# constraints file sets the grade's values, and is read ahead of every mode
# file, which otherwise keeps the released grade's.
set grade_sdc {}
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade_sdc constraints/grade_$::env(GRADE).sdc
    if {![file exists $grade_sdc]} { error "grade $::env(GRADE): $grade_sdc does not exist" }
}

# A grade may add to a mode file in constraints/grade_GRADE_MODEFILE, read
# after it
proc constraint_files {sdc} {
    set files {}
    if {$::grade_sdc ne ""} {
        lappend files $::grade_sdc
    }
    lappend files $sdc
    if {$::grade_sdc ne ""} {
        set addition constraints/grade_$::env(GRADE)_[file tail $sdc]
        if {[file exists $addition]} { lappend files $addition }
    }
    return $files
}

proc read_constraints {sdc} {
    foreach file [constraint_files $sdc] { read_sdc $file }
}
