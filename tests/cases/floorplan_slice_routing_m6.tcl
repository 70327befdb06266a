set block [ord::get_db_block]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
