// Flip-flop state of the stock cell models with the slice rail added, for registers on VDD_SW.
primitive power_dff (q, v, clk, d, xcr, rail, level);
	output q;
	reg q;
	input v, clk, d, xcr, rail, level;

	// The register is unknown while the rail is off and comes back at its own power-up level,
	// which is unknown unless the run asks for random levels. With the rail on, the rows are
	// those of altos_dff.
	table
	//	v  clk  d  xcr rail level : q : q+
		?   ?   ?   ?  (?0)  ?    : ? : x;
		?   ?   ?   ?  (?x)  ?    : ? : x;
		?   ?   ?   ?  (?1)  0    : ? : 0;
		?   ?   ?   ?  (?1)  1    : ? : 1;
		?   ?   ?   ?  (?1)  x    : ? : x;
		?   ?   ?   ?   ?    *    : ? : -;
		*   ?   ?   ?   1    ?    : ? : x;
		? (x1)  0   0   1    ?    : ? : 0;
		? (x1)  1   0   1    ?    : ? : 1;
		? (x1)  0   1   1    ?    : 0 : 0;
		? (x1)  1   1   1    ?    : 1 : 1;
		? (x1)  ?   x   1    ?    : ? : -;
		? (bx)  0   ?   1    ?    : 0 : -;
		? (bx)  1   ?   1    ?    : 1 : -;
		? (x0)  b   ?   1    ?    : ? : -;
		? (x0)  ?   x   1    ?    : ? : -;
		? (01)  0   ?   1    ?    : ? : 0;
		? (01)  1   ?   1    ?    : ? : 1;
		? (10)  ?   ?   1    ?    : ? : -;
		?   b   *   ?   1    ?    : ? : -;
		?   ?   ?   *   1    ?    : ? : -;
		*   ?   ?   ?   0    ?    : ? : x;
		?   *   ?   ?   0    ?    : ? : x;
		?   ?   *   ?   0    ?    : ? : -;
		?   ?   ?   *   0    ?    : ? : -;
	endtable
endprimitive
