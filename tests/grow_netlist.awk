# Netlist grown by unconnected flops

# Add the flops ahead of the top module's end
/^endmodule/ && !grown {
    for (i = 0; i < count; i++)
        printf "  DFFHQNx1_ASAP7_75t_R grown_flop_%d ( .CLK(clk) );\n", i
    grown = 1
}

{ print }
