// Cycle counters bound into every clock gate and SRAM macro.
`timescale 1ns/1ps

module power_gate_probe (
    input wire CLK,
    input wire GATE,
    input wire SCE,
    input wire GCLK
);

    longint unsigned cycles = 0;
    longint unsigned gate_cycles = 0;
    longint unsigned test_cycles = 0;
    longint unsigned enabled_cycles = 0;
    longint unsigned pulses = 0;
    logic            clock_last = 1'bx;
    logic            gated_last = 1'bx;
    logic            gate_held = 1'bx;
    logic            test_held = 1'bx;

    // The enable is held while the clock is low, as the cell's own latch
    // holds it, so that a change in the same time step as the edge is not
    // taken for the value at the edge.
    always @(CLK or GATE or SCE)
        if (CLK === 1'b0) begin
            gate_held = GATE;
            test_held = SCE;
        end

    // A rise from X counts as well, because a clock that starts at 0 may
    // give no event before its first edge.
    always @(CLK) begin
        if (CLK === 1'b1 && clock_last !== 1'b1) begin
            cycles++;
            if (gate_held === 1'b1)
                gate_cycles++;
            if (test_held === 1'b1)
                test_cycles++;
            if ((gate_held | test_held) === 1'b1)
                enabled_cycles++;
        end
        clock_last = CLK;
    end

    always @(GCLK) begin
        if (GCLK === 1'b1 && gated_last !== 1'b1)
            pulses++;
        gated_last = GCLK;
    end

    final
        $display("POWER gate %m at %0.3f cycles %0d gate %0d sce %0d enabled %0d pulses %0d", $realtime,
                 cycles, gate_cycles, test_cycles, enabled_cycles, pulses);

endmodule

module power_sram_probe (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_REN,
    input wire A_WEN
);

    longint unsigned states [8] = '{default: 0};
    longint unsigned unknown = 0;
    logic            clock_last = 1'bx;
    logic [2:0]      held = 3'bxxx;

    always @(A_CLK or A_MEN or A_REN or A_WEN)
        if (A_CLK === 1'b0)
            held = {A_MEN, A_WEN, A_REN};

    always @(A_CLK) begin
        if (A_CLK === 1'b1 && clock_last !== 1'b1) begin
            if ($isunknown(held))
                unknown++;
            else
                states[held]++;
        end
        clock_last = A_CLK;
    end

    // STATES BY MEN WEN REN
    final
        $display("POWER sram %m at %0.3f unknown %0d states %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, unknown,
                 states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);

endmodule

bind sg13g2_slgcp_1 power_gate_probe gate_probe (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

bind RM_IHPSG13_1P_512x64_c2_bm_bist power_sram_probe sram_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_REN(A_REN), .A_WEN(A_WEN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist power_sram_probe sram_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_REN(A_REN), .A_WEN(A_WEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist power_sram_probe sram_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_REN(A_REN), .A_WEN(A_WEN));
