module reset_assertion_direct (
    input  wire clk,
    input  wire rst_n,
    input  wire enable,
    output wire count
);

    wire synchronized;
    wire cleared;
    wire next;
    wire count_n;
    wire tie;

    TIEHIx1_ASAP7_75t_L u_tie (.H(tie));

    DFFASRHQNx1_ASAP7_75t_L \u_core_reset.sync_stage[1]$_DFF_PN0_ (
        .CLK(clk),
        .D(tie),
        .QN(cleared),
        .RESETN(rst_n),
        .SETN(tie)
    );

    INVx1_ASAP7_75t_L u_invert (.A(cleared), .Y(synchronized));

    AND2x2_ASAP7_75t_L u_gate (.A(synchronized), .B(enable), .Y(next));

    DFFHQNx1_ASAP7_75t_L \u_counter.count$_DFF_P_ (
        .CLK(clk),
        .D(next),
        .QN(count_n)
    );

    INVx1_ASAP7_75t_L u_output (.A(count_n), .Y(count));

endmodule
