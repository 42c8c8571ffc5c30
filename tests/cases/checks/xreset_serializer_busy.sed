/if (rst) begin/,/end else begin/{
  /busy *<= 1'b0;/d
}
