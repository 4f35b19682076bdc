Module ddmp_sib {
    ScanInPort ring_si;
    ScanOutPort ring_so { Source sib; }
    ScanOutPort segment_si { Source ring_si; }
    ScanInPort segment_so;
    SelectPort ring_sel;
    CaptureEnPort ring_ce;
    ShiftEnPort ring_se;
    UpdateEnPort ring_ue;
    ResetPort ring_rst_n { ActivePolarity 0; }
    TCKPort ring_clk;

    // Named as a source, a register stands for its update stage, so the SIB
    // captures its update cell and its mux follows the update cell.
    ScanRegister sib {
        ScanInSource sib_mux;
        CaptureSource sib;
        ResetValue 1'b0;
    }

    ScanMux sib_mux SelectedBy sib {
        1'b0 : ring_si;
        1'b1 : segment_so;
    }
}
