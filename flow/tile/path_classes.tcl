# setup path classes of the tile
# The stages follow the cycle table of the specification ("Pipeline") and are taken by capture register from any
# start, so the input registers of cycles 6 and 19 hold port paths, which inputs to registers counts as well.
set path_classes {
    {cycle 6 input registers} {
        to {u_terms.x_*/D u_terms.own_*/D u_terms.cross_*/D u_terms.term*_following.*/D u_terms.term*_means.*/D}
    }
    {cycle 7 terms, regressors, signs} {
        to {u_terms.terms*/D u_terms.prev_*/D u_terms.next_*/D u_terms.signs*/D u_terms.symbol*/D}
    }
    {cycle 8 products P_k} {
        to {u_second_order.products_*/D u_third_order.prev_*/D u_third_order.next_*/D
            u_third_order.coefficients_delayed*/D u_gain.symbol_8*/D u_gradient.signs_8*/D}
    }
    {cycle 9 sum S, products d_j*u_j} {
        to {u_second_order.sum_*/D u_third_order.first_*/D u_third_order.second_*/D u_gain.symbol_9*/D
            u_gradient.signs_9*/D}
    }
    {cycle 10 gain G, Y3} {
        to {u_third_order.third_*/D u_gain.gain_*/D u_gain.symbol_10*/D u_gradient.signs_10*/D}
    }
    {cycle 11 partial products} {
        to {u_gain.real_*/D u_gain.imag_*/D u_gain.third_*_11*/D u_gradient.signs_11*/D}
    }
    {cycle 12 Z} {
        to {u_gain.total_*/D u_gradient.signs_12*/D}
    }
    {cycle 13 z9, z, eq_sym} {
        to {u_rounding.*/D u_gradient.signs_13*/D}
    }
    {cycle 14 error, signs, phase term} {
        to {u_gradient.grad_*/D u_phase.pe_term*/D}
    }
    {cycle 19 coefficient inputs} {
        to {second_coefficients*/D third_coefficients*/D}
    }
    {inputs to registers} {
        from {feed_* coef_* rst scan_in*}
        to {*/D */SI}
    }
    {registers to outputs} {
        from_clock clk
        to {eq_sym* grad_* pe_term* scan_out*}
    }
    {en to clock-gate enables} {
        from en
        to */ENA
    }
}
