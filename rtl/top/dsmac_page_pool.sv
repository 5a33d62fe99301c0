// Free page pool of the packet buffer. A free map of 256 bits feeds a ready queue of two pages, from
// which the writer takes one page a cycle. The refill depends only on registered state, so the map
// never waits on the writer's pick in the same cycle. The lowest free page is found by a two-level
// search (16 groups of 16), and a page freed while the map is empty goes straight into the queue.
module dsmac_page_pool (
  input  logic            clk,
  input  logic            rst_n,
  output logic            page_available,
  output logic [7:0]      page_next,
  input  logic            page_take,
  input  logic [1:0]      free_valid,
  input  logic [1:0][7:0] free_page,
  output logic [8:0]      free_pages
);

  function automatic logic [15:0] lowest_one(logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  logic [255:0]      free_map;
  logic [1:0][7:0]   ready_page;
  logic [1:0]        ready_count;

  assign page_available = (ready_count != 2'd0);
  assign page_next = ready_page[0];

  // Lowest free page, one group at a time and then over the groups
  logic [15:0]       group_any;
  logic [15:0][15:0] group_lowest;
  logic [15:0][3:0]  group_index;
  logic [15:0]       top_lowest;
  logic              map_found;
  logic [7:0]        map_first;
  logic [3:0]        inner_index;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      group_any[j] = |free_map[16*j +: 16];
      group_lowest[j] = lowest_one(free_map[16*j +: 16]);
      group_index[j] = encode(group_lowest[j]);
    end
    top_lowest = lowest_one(group_any);
    map_found = |group_any;
    inner_index = '0;
    for (int j = 0; j < 16; j++) begin
      inner_index = inner_index | ({4{top_lowest[j]}} & group_index[j]);
    end
    map_first = {encode(top_lowest), inner_index};
  end

  // Refill of the ready queue
  logic       queue_open;
  logic       load_from_map;
  logic       load_from_free0;
  logic       load_from_free1;
  logic       load;
  logic [7:0] load_page;

  assign queue_open = (ready_count != 2'd2);
  assign load_from_map = queue_open & map_found;
  assign load_from_free0 = queue_open & ~map_found & free_valid[0];
  assign load_from_free1 = queue_open & ~map_found & ~free_valid[0] & free_valid[1];
  assign load = load_from_map | load_from_free0 | load_from_free1;

  always_comb begin
    if (load_from_map) begin
      load_page = map_first;
    end else if (load_from_free0) begin
      load_page = free_page[0];
    end else begin
      load_page = free_page[1];
    end
  end

  // Map update
  logic [255:0] free_map_next;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      free_map_next[16*j +: 16] = free_map[16*j +: 16] & ~({16{load_from_map & top_lowest[j]}} & group_lowest[j]);
    end
    if (free_valid[0] && !load_from_free0) begin
      free_map_next[free_page[0]] = 1'b1;
    end
    if (free_valid[1] && !load_from_free1) begin
      free_map_next[free_page[1]] = 1'b1;
    end
  end

  // The free count takes a page one cycle late, because the take comes at the end of the writer's pick.
  // So the count can read one page high, which the writer's reserve test allows for.
  logic page_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      ready_count <= '0;
      page_taken <= 1'b0;
      free_pages <= 9'd256;
    end else begin
      free_map <= free_map_next;
      ready_count <= ready_count - 2'(page_take) + 2'(load);
      page_taken <= page_take;
      free_pages <= free_pages - 9'(page_taken) + 9'(free_valid[0]) + 9'(free_valid[1]);
    end
  end

  // Queue entries, shifted down by a take
  always_ff @(posedge clk) begin
    if (page_take) begin
      ready_page[0] <= ready_page[1];
    end
    if (load) begin
      if (ready_count == 2'd0 || (ready_count == 2'd1 && page_take)) begin
        ready_page[0] <= load_page;
      end else begin
        ready_page[1] <= load_page;
      end
    end
  end

  // Only a ready page can be taken, and only an allocated page can be freed
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(page_take && !page_available));
      assert (!(free_valid[0] && free_map[free_page[0]]));
      assert (!(free_valid[1] && free_map[free_page[1]]));
      assert (!(free_valid[0] && ready_count != 2'd0 && free_page[0] == ready_page[0]));
      assert (!(free_valid[1] && ready_count != 2'd0 && free_page[1] == ready_page[0]));
      assert (!(free_valid[0] && ready_count == 2'd2 && free_page[0] == ready_page[1]));
      assert (!(free_valid[1] && ready_count == 2'd2 && free_page[1] == ready_page[1]));
      assert (!(free_valid[0] && free_valid[1] && free_page[0] == free_page[1]));
    end
  end

endmodule
