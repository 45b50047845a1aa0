# speed grades, chosen by FSC_GRADE
set grade [expr {[info exists ::env(FSC_GRADE)] ? $::env(FSC_GRADE) : "standard"}]

switch -- $grade {
    standard {
        # 1.06 GHz
        set clk_period 943

        # slice port budgets from the routed flat run of S9 and T15 (Port budgets, Routed flat run)
        set slice_broadcast_budget 670
        set slice_command_budget 670
        set slice_reset_budget 670
        set slice_up_hold_budget 670
        set slice_scan_in_budget 670
        set slice_up_taken_budget 490
        set slice_up_word_budget 663
        set slice_up_valid_budget 663
        set slice_status_budget 603
        set slice_id_budget 40
        set slice_scan_out_budget 685
    }
    fast {
        # 1.12 GHz
        set clk_period 893

        # slice port budgets from the flat run of FS1 and FT1, 10 ps over each measured figure but
        # up_taken's, which keeps 5 ps (Port budgets, Fast grade)
        set slice_broadcast_budget 595
        set slice_command_budget 605
        set slice_reset_budget 545
        set slice_up_hold_budget 545
        set slice_scan_in_budget 580
        set slice_up_taken_budget 560
        set slice_up_word_budget 325
        # up_valid starts the path that returns as up_taken, whose 554.8 ps was measured with this budget
        set slice_up_valid_budget 480
        set slice_status_budget 575
        set slice_id_budget 40
        set slice_scan_out_budget 585
    }
    default {
        error "grades.tcl: no grade named $grade"
    }
}
