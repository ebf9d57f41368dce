module handoff_top;

  scc u_scc ();

endmodule
