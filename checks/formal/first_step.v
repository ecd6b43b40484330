// High in the first step of a formal trace only
module first_step (
  output first
);

  assign first = $initstate;

endmodule
