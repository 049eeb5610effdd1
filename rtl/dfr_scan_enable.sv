module dfr_scan_enable (
    input  logic shift,
    output logic scan_enable
);

    (* keep *)
    sg13g2_buf_2 u_cell (
        .A (shift),
        .X (scan_enable)
    );

endmodule
