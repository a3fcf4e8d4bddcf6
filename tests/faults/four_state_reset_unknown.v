// Unknown reset synchronizer stage

module four_state_fault;

    // Hold the first stage of the core reset synchronizer unknown
    initial begin
        $display("four state fault: core reset synchronizer first stage held unknown");
        force four_state_tb.dut.u_core_reset_sync.first_stage = 1'bx;
    end

endmodule
