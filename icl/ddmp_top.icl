Module ddmp_reflection {
    ScanInPort ring_si;
    ScanOutPort ring_so { Source enable; }
    SelectPort ring_sel;
    CaptureEnPort ring_ce;
    ShiftEnPort ring_se;
    UpdateEnPort ring_ue;
    ResetPort ring_rst_n { ActivePolarity 0; }
    TCKPort ring_clk;
    DataOutPort fields[80:0] {
        Source spacing, freq, load_phase, phase_step, start_phase, e1_code,
               g2_tap_b, g2_tap_a, code_type, enable;
    }

    ScanRegister spacing[15:0] {
        ScanInSource ring_si;
        CaptureSource spacing;
        ResetValue 16'd0;
        Attribute access = "write-update";
    }

    ScanRegister freq[23:0] {
        ScanInSource spacing[0];
        CaptureSource freq;
        ResetValue 24'd0;
        Attribute access = "write-update";
    }

    ScanRegister load_phase {
        ScanInSource freq[0];
        CaptureSource load_phase;
        ResetValue 1'b0;
        Attribute access = "write-update";
    }

    ScanRegister phase_step[13:0] {
        ScanInSource load_phase;
        CaptureSource phase_step;
        ResetValue 14'd0;
        Attribute access = "write-update";
    }

    ScanRegister start_phase[13:0] {
        ScanInSource phase_step[0];
        CaptureSource start_phase;
        ResetValue 14'd0;
        Attribute access = "write-update";
    }

    ScanRegister e1_code[1:0] {
        ScanInSource start_phase[0];
        CaptureSource e1_code;
        ResetValue 2'd0;
        Attribute access = "write-update";
    }

    ScanRegister g2_tap_b[3:0] {
        ScanInSource e1_code[0];
        CaptureSource g2_tap_b;
        ResetValue 4'd0;
        Attribute access = "write-update";
    }

    ScanRegister g2_tap_a[3:0] {
        ScanInSource g2_tap_b[0];
        CaptureSource g2_tap_a;
        ResetValue 4'd0;
        Attribute access = "write-update";
    }

    ScanRegister code_type {
        ScanInSource g2_tap_a[0];
        CaptureSource code_type;
        ResetValue 1'b0;
        Attribute access = "write-update";
    }

    ScanRegister enable {
        ScanInSource code_type;
        CaptureSource enable;
        ResetValue 1'b0;
        Attribute access = "write-update";
    }
}

Module ddmp_top_core {
    DataInPort configuration[413:0];
    DataInPort e1_write[71:0];
    DataInPort bist_run;
    DataOutPort interval_count[15:0];
    DataOutPort left_out_count[31:0];
    DataOutPort abandoned_intervals[7:0];
    DataOutPort calibration_skips[7:0];
    DataOutPort gain[15:0];
    DataOutPort phase[15:0];
    DataOutPort peak_found;
    DataOutPort peak_reflection[1:0];
    DataOutPort peak_bin[3:0];
    DataOutPort peak_delay[5:0];
    DataOutPort epoch_samples[12:0];
    DataOutPort epoch_overflows[7:0];
    DataOutPort config_pending;
    DataOutPort config_wait;
    DataOutPort admitted[3:0];
    DataOutPort bist_done[4:0];
    DataOutPort bist_fail[19:0];
}

Module ddmp_top {
    ScanInPort ring_si;
    ScanOutPort ring_so { Source u_part3.ring_so; }
    SelectPort ring_sel;
    CaptureEnPort ring_ce;
    ShiftEnPort ring_se;
    UpdateEnPort ring_ue;
    ResetPort ring_rst_n { ActivePolarity 0; }
    TCKPort ring_clk;

    // SEGMENT INSERTION BITS
    Instance sib_config Of ddmp_sib {
        InputPort ring_si = ring_si;
        InputPort segment_so = reflection0.ring_so;
    }

    Instance sib_e1 Of ddmp_sib {
        InputPort ring_si = sib_config.ring_so;
        InputPort segment_so = word[0];
    }

    Instance sib_status Of ddmp_sib {
        InputPort ring_si = sib_e1.ring_so;
        InputPort segment_so = interval_count[0];
    }

    Instance sib_bist Of ddmp_sib {
        InputPort ring_si = sib_status.ring_so;
        InputPort segment_so = bist_run;
    }

    // PARTITIONS
    Instance u_part0 Of ddmp_part {
        InputPort ring_si = sib_bist.ring_so;
    }

    Instance u_part1 Of ddmp_part {
        InputPort ring_si = u_part0.ring_so;
    }

    Instance u_part2 Of ddmp_part {
        InputPort ring_si = u_part1.ring_so;
    }

    Instance u_part3 Of ddmp_part {
        InputPort ring_si = u_part2.ring_so;
    }

    // CORE
    // An update of the configuration or E1 segment starts a transfer of the
    // whole segment to the core.
    Instance core Of ddmp_top_core {
        InputPort configuration = load_calibration, initial_phase, initial_gain, gain_loop,
                                  phase_loop, k_gain, k_phase, peak_threshold, shift,
                                  period_length, reflection3.fields, reflection2.fields,
                                  reflection1.fields, reflection0.fields;
        InputPort e1_write = data, code_index, word;
        InputPort bist_run = bist_run;
    }

    // CONFIGURATION SEGMENT
    ScanRegister load_calibration {
        ScanInSource sib_config.segment_si;
        CaptureSource load_calibration;
        ResetValue 1'b0;
        Attribute access = "write-update";
    }

    ScanRegister initial_phase[15:0] {
        ScanInSource load_calibration;
        CaptureSource initial_phase;
        ResetValue 16'd0;
        Attribute access = "write-update";
    }

    ScanRegister initial_gain[15:0] {
        ScanInSource initial_phase[0];
        CaptureSource initial_gain;
        ResetValue 16'd16384;
        Attribute access = "write-update";
    }

    ScanRegister gain_loop {
        ScanInSource initial_gain[0];
        CaptureSource gain_loop;
        ResetValue 1'b0;
        Attribute access = "write-update";
    }

    ScanRegister phase_loop {
        ScanInSource gain_loop;
        CaptureSource phase_loop;
        ResetValue 1'b0;
        Attribute access = "write-update";
    }

    ScanRegister k_gain[3:0] {
        ScanInSource phase_loop;
        CaptureSource k_gain;
        ResetValue 4'd0;
        Attribute access = "write-update";
    }

    ScanRegister k_phase[3:0] {
        ScanInSource k_gain[0];
        CaptureSource k_phase;
        ResetValue 4'd0;
        Attribute access = "write-update";
    }

    ScanRegister peak_threshold[31:0] {
        ScanInSource k_phase[0];
        CaptureSource peak_threshold;
        ResetValue 32'd0;
        Attribute access = "write-update";
    }

    ScanRegister shift[4:0] {
        ScanInSource peak_threshold[0];
        CaptureSource shift;
        ResetValue 5'd0;
        Attribute access = "write-update";
    }

    ScanRegister period_length[9:0] {
        ScanInSource shift[0];
        CaptureSource period_length;
        ResetValue 10'd1;
        Attribute access = "write-update";
    }

    Instance reflection3 Of ddmp_reflection {
        InputPort ring_si = period_length[0];
    }

    Instance reflection2 Of ddmp_reflection {
        InputPort ring_si = reflection3.ring_so;
    }

    Instance reflection1 Of ddmp_reflection {
        InputPort ring_si = reflection2.ring_so;
    }

    Instance reflection0 Of ddmp_reflection {
        InputPort ring_si = reflection1.ring_so;
    }

    // E1 CODE LOADING SEGMENT
    ScanRegister data[63:0] {
        ScanInSource sib_e1.segment_si;
        CaptureSource data;
        ResetValue 64'd0;
        Attribute access = "write-update";
    }

    ScanRegister code_index[1:0] {
        ScanInSource data[0];
        CaptureSource code_index;
        ResetValue 2'd0;
        Attribute access = "write-update";
    }

    ScanRegister word[5:0] {
        ScanInSource code_index[0];
        CaptureSource word;
        ResetValue 6'd0;
        Attribute access = "write-update";
    }

    // STATUS SEGMENT
    ScanRegister reserved[7:0] {
        ScanInSource sib_status.segment_si;
        CaptureSource 8'd0;
        ResetValue 8'd0;
        Attribute access = "read-only";
    }

    ScanRegister admitted[3:0] {
        ScanInSource reserved[0];
        CaptureSource core.admitted;
        ResetValue 4'd0;
        Attribute access = "read-only";
    }

    ScanRegister config_wait {
        ScanInSource admitted[0];
        CaptureSource core.config_wait;
        ResetValue 1'b0;
        Attribute access = "read-only";
    }

    ScanRegister config_pending {
        ScanInSource config_wait;
        CaptureSource core.config_pending;
        ResetValue 1'b0;
        Attribute access = "read-only";
    }

    ScanRegister epoch_overflows[7:0] {
        ScanInSource config_pending;
        CaptureSource core.epoch_overflows;
        ResetValue 8'd0;
        Attribute access = "read-only";
    }

    ScanRegister epoch_samples[12:0] {
        ScanInSource epoch_overflows[0];
        CaptureSource core.epoch_samples;
        ResetValue 13'd0;
        Attribute access = "read-only";
    }

    ScanRegister peak_delay[5:0] {
        ScanInSource epoch_samples[0];
        CaptureSource core.peak_delay;
        ResetValue 6'd0;
        Attribute access = "read-only";
    }

    ScanRegister peak_bin[3:0] {
        ScanInSource peak_delay[0];
        CaptureSource core.peak_bin;
        ResetValue 4'd0;
        Attribute access = "read-only";
    }

    ScanRegister peak_reflection[1:0] {
        ScanInSource peak_bin[0];
        CaptureSource core.peak_reflection;
        ResetValue 2'd0;
        Attribute access = "read-only";
    }

    ScanRegister peak_found {
        ScanInSource peak_reflection[0];
        CaptureSource core.peak_found;
        ResetValue 1'b0;
        Attribute access = "read-only";
    }

    ScanRegister phase[15:0] {
        ScanInSource peak_found;
        CaptureSource core.phase;
        ResetValue 16'd0;
        Attribute access = "read-only";
    }

    ScanRegister gain[15:0] {
        ScanInSource phase[0];
        CaptureSource core.gain;
        ResetValue 16'd0;
        Attribute access = "read-only";
    }

    ScanRegister calibration_skips[7:0] {
        ScanInSource gain[0];
        CaptureSource core.calibration_skips;
        ResetValue 8'd0;
        Attribute access = "read-only";
    }

    ScanRegister abandoned_intervals[7:0] {
        ScanInSource calibration_skips[0];
        CaptureSource core.abandoned_intervals;
        ResetValue 8'd0;
        Attribute access = "read-only";
    }

    ScanRegister left_out_count[31:0] {
        ScanInSource abandoned_intervals[0];
        CaptureSource core.left_out_count;
        ResetValue 32'd0;
        Attribute access = "read-only";
    }

    ScanRegister interval_count[15:0] {
        ScanInSource left_out_count[0];
        CaptureSource core.interval_count;
        ResetValue 16'd0;
        Attribute access = "read-only";
    }

    // BIST SEGMENT
    ScanRegister bist_fail[19:0] {
        ScanInSource sib_bist.segment_si;
        CaptureSource core.bist_fail;
        ResetValue 20'd0;
        Attribute access = "read-only";
    }

    ScanRegister bist_done[4:0] {
        ScanInSource bist_fail[0];
        CaptureSource core.bist_done;
        ResetValue 5'd0;
        Attribute access = "read-only";
    }

    ScanRegister bist_run {
        ScanInSource bist_done[0];
        CaptureSource bist_run;
        ResetValue 1'b0;
        Attribute access = "read-write";
    }
}
