============================================
run03: synthesis for each correction-unit count
============================================

The same RTL was synthesized with one to four correction units to apply the
sizing rule, which asks for the count nearest 50,000 instances.

==========  ========  =========  ===============  =========================
units       cells     registers  cell area (um2)  synthesis WNS (ps)
==========  ========  =========  ===============  =========================
1           122,802   43,293     28,678           -265
2           135,364   45,032     30,504           -246
3           146,081   46,777     32,100           -233
4           160,656   48,513     34,234           -174
==========  ========  =========  ===============  =========================

One unit is nearest the estimate and was chosen. The full-rate erasure path
repairs a marked pin's symbols without the units, so the single unit serves
only random errors; the errors run measured 31.95 bytes per cycle with a
marked pin and 19.58 with a marked pin plus added errors on a quarter of the
lines (19.83 with two units). The synthesis slack figures are estimates before
placement and played no part in the choice.
