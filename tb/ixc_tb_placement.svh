// Reference of a slice's miss entries and victim ways
class ixc_tb_placement;

  localparam int ENTRIES = 16;
  localparam int SETS = 64;

  bit kept[ENTRIES];
  int kept_slot[ENTRIES];
  int way_node[SETS][4];
  bit [2:0] lru[SETS];

  // One read of a walk: its line and the entry that issues it
  bit [25:0] read_line[$];
  int read_entry[$];

  function new();
    for (int s = 0; s < SETS; s++) begin
      lru[s] = 3'b000;
      for (int w = 0; w < 4; w++)
        way_node[s][w] = -1;
    end
    flush();
  endfunction

  // A flush frees the kept entries and clears every tag; the replacement state stays
  function void flush();
    for (int e = 0; e < ENTRIES; e++) begin
      kept[e] = 1'b0;
      kept_slot[e] = -1;
    end
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < 4; w++)
        way_node[s][w] = -1;
  endfunction

  // Tree pseudo-LRU over four ways: bit 0 chooses the half, bits 1 and 2 the way in each half
  function int victim(int set);
    return lru[set][0] ? (lru[set][2] ? 3 : 2) : (lru[set][1] ? 1 : 0);
  endfunction

  function void touch(int set, int way);
    lru[set][0] = way < 2;
    if (way < 2)
      lru[set][1] = way == 0;
    else
      lru[set][2] = way == 2;
  endfunction

  // Way of the set that holds a node, or -1
  function int way_of(int set, int node);
    for (int w = 0; w < 4; w++)
      if (way_node[set][w] == node)
        return w;
    return -1;
  endfunction

  // A probe that resumes at a cached node touches its way
  function bit probe_hits(int set, int node);
    int way;
    way = way_of(set, node);
    if (way >= 0)
      touch(set, way);
    return way >= 0;
  endfunction

  // Lowest free entry, else lowest kept one. The entry whose fill the
  // allocating step reads is still filled, so it is not free yet.
  function int allocate(int reading);
    for (int e = 0; e < ENTRIES; e++)
      if (!kept[e] && e != reading)
        return e;
    for (int e = 0; e < ENTRIES; e++)
      if (kept[e] && e != reading) begin
        kept[e] = 1'b0;
        return e;
      end
    return -1;
  endfunction

  // Insert a node at the set's pseudo-LRU way; a kept entry of that slot is freed,
  // and a failed line leaves the way invalid
  function void insert(int set, int node, int entry, bit failed);
    int way;
    way = victim(set);
    for (int e = 0; e < ENTRIES; e++)
      if (kept[e] && e != entry && kept_slot[e] == 4 * set + way)
        kept[e] = 1'b0;
    touch(set, way);
    way_node[set][way] = failed ? -1 : node;
    if (entry >= 0) begin
      kept[entry] = !failed;
      kept_slot[entry] = 4 * set + way;
    end
  endfunction

  // A walk that fetches each line in turn from DRAM and inserts only the last,
  // as node number node of the set; a failed last line leaves its way invalid.
  // Walks must run one at a time in the slice: then no way is reserved or
  // named by another walk, and the pseudo-LRU way is always the victim.
  function void walk(bit [25:0] lines[$], int set, int node, bit failed);
    int reading;
    int entry;
    read_line.delete();
    read_entry.delete();
    reading = -1;
    foreach (lines[i]) begin
      entry = allocate(reading);
      read_line.push_back(lines[i]);
      read_entry.push_back(entry);
      if (i == lines.size() - 1)
        insert(set, node, entry, failed);
      reading = entry;
    end
  endfunction

endclass
