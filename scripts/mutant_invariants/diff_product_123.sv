    // The product register's beam is read only with a valid product.
    beam_with_product: assert property (!gold_product_valid || gold_product_beam == gate_product_beam);
