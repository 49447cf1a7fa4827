module plb_top (apb_psel,
    apb_pwrite,
    apb_pready);
 input apb_psel;
 input apb_pwrite;
 output apb_pready;

 wire psel_n;

 INVx1_ASAP7_75t_R u_psel_inv (.A(apb_psel),
    .Y(psel_n));
 AND2x9_ASAP7_75t_R u_ready (.A(psel_n),
    .B(apb_pwrite),
    .Y(apb_pready));
endmodule
