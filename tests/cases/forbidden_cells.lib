/* Cells for the approved list check */
library ("forbidden_cells") {
    delay_model : "table_lookup";
    time_unit : "1ns";
    capacitive_load_unit(1.0000000000, "pf");
    cell ("case_and2_1") {
        area : 6.2560000000;
        cell_footprint : "case_and2";
        pin ("A") {
            direction : "input";
        }
        pin ("B") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A&B)";
        }
    }
    cell ("case_wide_1") {
        area : 10.0;
        cell_footprint : "case_wide";
        pin ("A1") {
            direction : "input";
        }
        pin ("A2") {
            direction : "input";
        }
        pin ("B1") {
            direction : "input";
        }
        pin ("C1") {
            direction : "input";
        }
        pin ("D1") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A1&A2) | (B1) | (C1) | (D1)";
        }
    }
    cell ("case_select_1") {
        area : 21.0;
        cell_footprint : "case_mux4";
        pin ("A0") {
            direction : "input";
        }
        pin ("A1") {
            direction : "input";
        }
        pin ("S") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A0&!S) | (A1&S)";
        }
    }
    cell ("case_hold_1") {
        area : 15.0;
        latch ("IQ","IQ_N") {
            data_in : "D";
            enable : "GATE";
        }
        pin ("D") {
            direction : "input";
        }
        pin ("GATE") {
            direction : "input";
        }
        pin ("Q") {
            direction : "output";
            function : "IQ";
        }
    }
    cell ("case_store_1") {
        area : 26.0;
        ff ("IQ","IQ_N") {
            clear : "!RESET_B";
            preset : "!SET_B";
            clocked_on : "CLK";
            next_state : "D";
        }
        pin ("CLK") {
            clock : "true";
            direction : "input";
        }
        pin ("D") {
            direction : "input";
        }
        pin ("RESET_B") {
            direction : "input";
        }
        pin ("SET_B") {
            direction : "input";
        }
        pin ("Q") {
            direction : "output";
            function : "IQ";
        }
    }
    cell ("case_capture_1") {
        area : 20.0;
        ff ("IQ","IQ_N") {
            clocked_on : "!CLK";
            next_state : "D";
        }
        pin ("CLK") {
            clock : "true";
            direction : "input";
        }
        pin ("D") {
            direction : "input";
        }
        pin ("Q") {
            direction : "output";
            function : "IQ";
        }
    }
    cell ("case_guard_1") {
        area : 8.0;
        is_isolation_cell : true;
        pin ("A") {
            direction : "input";
        }
        pin ("SLEEP") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A&!SLEEP)";
        }
    }
    cell ("case_buf_16") {
        area : 30.0;
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "A";
        }
    }
}
