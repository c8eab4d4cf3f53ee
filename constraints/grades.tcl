# Speed grades

# Core period, interface budgets and sign-off configuration of each grade
# The column feed takes 65% of the core period and the pixel output 45%, at
# either grade. The ring and the scan shift do not depend on the grade. The
# build and the view writer take their list of grades from this table alone.
set speed_grades {
    133 {core_period 7.52 column_budget 4.9 pixel_budget 3.4 signoff rank_match}
    166 {core_period 6.0 column_budget 3.9 pixel_budget 2.7 signoff rank_match_166}
}

# Pick the grade that the run names
if {![info exists ::env(SPEED_GRADE)] || ![dict exists $speed_grades $::env(SPEED_GRADE)]} {
    error "SPEED_GRADE must name one of the grades [dict keys $speed_grades]"
}
set speed_grade [dict get $speed_grades $::env(SPEED_GRADE)]
set core_period [dict get $speed_grade core_period]
set column_budget [dict get $speed_grade column_budget]
set pixel_budget [dict get $speed_grade pixel_budget]
set ring_period 50.0
set ring_budget 20.0
