// Latch state of the stock cell models with the slice rail added, for latches on VDD_SW.
primitive power_latch (q, v, clk, d, rail, level);
	output q;
	reg q;
	input v, clk, d, rail, level;

	// As power_dff, the latch is unknown with the rail off and comes back at its power-up level.
	// With the rail on, the rows are those of altos_latch. The rows that hold a closed latch are
	// written as edges, because a level row would outrank the rail's rise.
	table
	//	v  clk  d  rail level : q : q+
		?   ?   ?   0    ?    : ? : x;
		?   ?   ?   x    ?    : ? : x;
		?   0   ?  (?1)  0    : ? : 0;
		?   0   ?  (?1)  1    : ? : 1;
		?   0   ?  (?1)  x    : ? : x;
		?   ?   ?   ?    *    : ? : -;
		*   ?   ?   1    ?    : ? : x;
		?   1   0   1    ?    : ? : 0;
		?   1   1   1    ?    : ? : 1;
		?   x   0   1    ?    : 0 : -;
		?   x   1   1    ?    : 1 : -;
		? (?0)  ?   1    ?    : ? : -;
		?   0   *   1    ?    : ? : -;
	endtable
endprimitive
