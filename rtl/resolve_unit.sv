// Resolve unit: the two resolve paths of one side of the die
module resolve_unit
  import daloa_pkg::resolve_req_t, daloa_pkg::tile_id_t, daloa_pkg::pool_index_t;
(
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         req_valid [2],
  output logic         req_ready [2],
  input  resolve_req_t req [2],

  output logic [1:0]   rd_slot [2],
  output logic [9:0]   rd_addr [2],
  input  logic [111:0] rd_data [2],

  output logic         slot_free [2],
  output logic [1:0]   slot_free_id [2],

  output logic         alloc_request [2],
  input  logic         alloc_grant [2],
  input  pool_index_t  alloc_buffer [2],

  output logic         pool_we [2],
  output pool_index_t  pool_buffer [2],
  output logic [8:0]   pool_addr [2],
  output logic [95:0]  pool_data [2],

  output logic         done_valid [2],
  input  logic         done_ready [2],
  output tile_id_t     done_tile [2],
  output pool_index_t  done_buffer [2]
);

  for (genvar n = 0; n < 2; n++) begin : g_path
    resolve_path path (
      .clk_core,
      .rst_core,
      .req_valid     (req_valid[n]),
      .req_ready     (req_ready[n]),
      .req           (req[n]),
      .rd_slot       (rd_slot[n]),
      .rd_addr       (rd_addr[n]),
      .rd_data       (rd_data[n]),
      .slot_free     (slot_free[n]),
      .slot_free_id  (slot_free_id[n]),
      .alloc_request (alloc_request[n]),
      .alloc_grant   (alloc_grant[n]),
      .alloc_buffer  (alloc_buffer[n]),
      .pool_we       (pool_we[n]),
      .pool_buffer   (pool_buffer[n]),
      .pool_addr     (pool_addr[n]),
      .pool_data     (pool_data[n]),
      .done_valid    (done_valid[n]),
      .done_ready    (done_ready[n]),
      .done_tile     (done_tile[n]),
      .done_buffer   (done_buffer[n])
    );
  end

endmodule
