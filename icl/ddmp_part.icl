Module ddmp_part_core {
    DataOutPort record_drops[15:0];
    DataOutPort records_sent[15:0];
    DataOutPort product_overruns[7:0];
    DataOutPort bist_done;
    DataOutPort bist_fail[3:0];
    DataOutPort first_fail_address[8:0];
    DataOutPort first_fail_sram[1:0];
}

Module ddmp_part {
    ScanInPort ring_si;
    ScanOutPort ring_so { Source sib_part.ring_so; }
    SelectPort ring_sel;
    CaptureEnPort ring_ce;
    ShiftEnPort ring_se;
    UpdateEnPort ring_ue;
    ResetPort ring_rst_n { ActivePolarity 0; }
    TCKPort ring_clk;

    Instance sib_part Of ddmp_sib {
        InputPort ring_si = ring_si;
        InputPort segment_so = record_drops[0];
    }

    Instance core Of ddmp_part_core;

    // PARTITION STATUS SEGMENT
    ScanRegister reserved[7:0] {
        ScanInSource sib_part.segment_si;
        CaptureSource 8'd0;
        ResetValue 8'd0;
        Attribute access = "read-only";
    }

    ScanRegister first_fail_sram[1:0] {
        ScanInSource reserved[0];
        CaptureSource core.first_fail_sram;
        ResetValue 2'd0;
        Attribute access = "read-only";
    }

    ScanRegister first_fail_address[8:0] {
        ScanInSource first_fail_sram[0];
        CaptureSource core.first_fail_address;
        ResetValue 9'd0;
        Attribute access = "read-only";
    }

    ScanRegister bist_fail[3:0] {
        ScanInSource first_fail_address[0];
        CaptureSource core.bist_fail;
        ResetValue 4'd0;
        Attribute access = "read-only";
    }

    ScanRegister bist_done {
        ScanInSource bist_fail[0];
        CaptureSource core.bist_done;
        ResetValue 1'b0;
        Attribute access = "read-only";
    }

    ScanRegister product_overruns[7:0] {
        ScanInSource bist_done;
        CaptureSource core.product_overruns;
        ResetValue 8'd0;
        Attribute access = "read-only";
    }

    ScanRegister records_sent[15:0] {
        ScanInSource product_overruns[0];
        CaptureSource core.records_sent;
        ResetValue 16'd0;
        Attribute access = "read-only";
    }

    ScanRegister record_drops[15:0] {
        ScanInSource records_sent[0];
        CaptureSource core.record_drops;
        ResetValue 16'd0;
        Attribute access = "read-only";
    }
}
