// Reference model and scoreboard
package l1d_tb_scoreboard_pkg;
  import l1d_tb_pkg::*;

  // Values of one sector in the order its single writer stored them
  class l1d_history;
    bit [255:0] values[$];
    bit [255:0] image;
    int         l2_index;
    int         writer;

    function new(bit [255:0] first);
      values.delete();
      values.push_back(first);
      image = first;
      l2_index = 0;
      writer = -1;
    endfunction

    function int newest();
      return values.size() - 1;
    endfunction
  endclass

  // Memory image of the L2, with the permissions and errors that a test sets up
  class l1d_reference;
    l1d_history history[sector_key_t];
    bit [1:0]   permission_table[line_key_t];
    bit         error_table[line_key_t];
    int         slow_table[line_key_t];
    int         slow_sector_table[sector_key_t];

    function new();
      history.delete();
      permission_table.delete();
      error_table.delete();
      slow_table.delete();
      slow_sector_table.delete();
    endfunction

    function l1d_history get(sector_key_t key);
      l1d_history entry;
      if (!history.exists(key)) begin
        entry = new(initial_data(key));
        history[key] = entry;
      end
      return history[key];
    endfunction

    function bit [1:0] permission(line_key_t line);
      return permission_table.exists(line) ? permission_table[line] : 2'b11;
    endfunction

    function bit has_error(line_key_t line);
      return error_table.exists(line) ? error_table[line] : 1'b0;
    endfunction

    // Extra fill latency of a line and of one of its sectors
    function int slow(sector_key_t key);
      line_key_t line;
      line = key[59:2];
      return (slow_table.exists(line) ? slow_table[line] : 0) + (slow_sector_table.exists(key) ? slow_sector_table[key] : 0);
    endfunction

    function bit writable(line_key_t line);
      bit [1:0] bits;
      bits = permission(line);
      return bits[1];
    endfunction

    // Status of a load on a line, from the L2's view of it
    function bit [1:0] load_status(line_key_t line);
      bit [1:0] bits;
      bits = permission(line);
      if (has_error(line))
        return STATUS_L2_ERROR;
      if (!bits[0])
        return STATUS_FAULT;
      return STATUS_OK;
    endfunction

    // Read as the L2 accepts it
    function bit [255:0] l2_image(sector_key_t key);
      l1d_history entry;
      entry = get(key);
      return entry.image;
    endfunction

    // Stores that no L2 accepted are lost in a reset
    function void reset();
      foreach (history[key]) begin
        while (history[key].values.size() > history[key].l2_index + 1)
          void'(history[key].values.pop_back());
      end
    endfunction
  endclass

  class l1d_scoreboard;
    l1d_reference model;
    l1d_request   open_requests[int];
    int           loads_of[sector_key_t];
    int           reads_of[sector_key_t];
    bit           tag_busy[PORTS][256];
    int           next_tag[PORTS];

    int     errors;
    int     error_limit;
    int     serial;
    longint cycle;
    longint last_progress;

    // counts for the summary and for directed checks
    int loads_checked;
    int stores_checked;
    int controls_checked;
    int refused_checked;
    int responses;
    int port_responses[PORTS];
    int l2_reads;
    int l2_stores;
    int status_count[4];

    function new();
      model = new();
      errors = 0;
      error_limit = 8;
      serial = 0;
      cycle = 0;
      last_progress = 0;
      loads_checked = 0;
      stores_checked = 0;
      controls_checked = 0;
      refused_checked = 0;
      responses = 0;
      l2_reads = 0;
      l2_stores = 0;
      for (int port = 0; port < PORTS; port++) begin
        next_tag[port] = 0;
        port_responses[port] = 0;
        for (int tag = 0; tag < 256; tag++)
          tag_busy[port][tag] = 0;
      end
      for (int status = 0; status < 4; status++)
        status_count[status] = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("[%0d] ERROR %s", cycle, message);
    endfunction

    // Tags rotate through the free ones, so each is reused as late as possible
    function int take_tag(int port);
      for (int step = 0; step < 256; step++) begin
        int tag;
        tag = (next_tag[port] + step) % 256;
        if (!tag_busy[port][tag]) begin
          tag_busy[port][tag] = 1;
          next_tag[port] = (tag + 1) % 256;
          return tag;
        end
      end
      return -1;
    endfunction

    function void give_back_tag(int port, int tag);
      tag_busy[port][tag] = 0;
    endfunction

    // Open requests are kept by port and tag
    function int slot(int port, int tag);
      return port * 256 + tag;
    endfunction

    function int open_count();
      return open_requests.num();
    endfunction

    function longint oldest_open_accept();
      longint oldest;
      oldest = cycle;
      foreach (open_requests[key])
        if (open_requests[key].accept_cycle < oldest)
          oldest = open_requests[key].accept_cycle;
      return oldest;
    endfunction

    // Port transfer
    function void note_accept(l1d_request request, longint when);
      l1d_history entry;
      bit [255:0] value;
      request.accepted = 1;
      request.accept_cycle = when;
      if (open_requests.exists(slot(request.port, request.tag)))
        fail($sformatf("bench: tag %02h reused on port %0d while open", request.tag, request.port));
      open_requests[slot(request.port, request.tag)] = request;
      last_progress = when;

      if (request.op == OP_LOAD) begin
        loads_of[request.key()] = loads_of.exists(request.key()) ? loads_of[request.key()] + 1 : 1;
        entry = model.get(request.key());
        request.version = entry.writer == request.port ? entry.newest() : entry.l2_index;
      end

      if (request.op == OP_STORE) begin
        entry = model.get(request.key());
        if (entry.writer >= 0 && entry.writer != request.port)
          fail($sformatf("bench: port %0d stores to a sector that port %0d writes: %s", request.port, entry.writer, request.describe()));
        entry.writer = request.port;
        value = entry.values[entry.newest()];
        if (model.writable(request.line()))
          value = merge_bytes(value, request.wdata, request.wmask);
        entry.values.push_back(value);
        request.version = entry.newest();
      end
    endfunction

    // Response on a port
    function void check_response(int port, bit [7:0] tag, bit [1:0] status, bit [255:0] data, longint when);
      l1d_request request;
      if (!open_requests.exists(slot(port, tag))) begin
        fail($sformatf("port %0d: response with tag %02h, status %0d, that no open request has", port, tag, status));
        return;
      end
      request = open_requests[slot(port, tag)];
      open_requests.delete(slot(port, tag));
      give_back_tag(port, int'(tag));
      request.done = 1;
      request.response_cycle = when;
      request.status = status;
      request.data = data;
      last_progress = when;
      responses++;
      port_responses[port]++;
      status_count[status]++;
      case (request.op)
        OP_LOAD:  check_load(request);
        OP_STORE: check_store(request);
        default:  check_control(request);
      endcase
    endfunction

    function void check_load(l1d_request request);
      l1d_history entry;
      bit [1:0] expected;
      bit found;
      loads_checked++;
      entry = model.get(request.key());
      expected = model.load_status(request.line());
      if (request.expect_status >= 0)
        expected = request.expect_status[1:0];
      if (request.latency() < HIT_LATENCY)
        fail($sformatf("%s: answered after %0d cycles, less than a hit takes", request.describe(), request.latency()));
      if (request.status != expected) begin
        fail($sformatf("%s: status %0d, expected %0d", request.describe(), request.status, expected));
        return;
      end
      if (request.status != STATUS_OK) begin
        if (request.data != '0)
          fail($sformatf("%s: status %0d with data %064h, expected zero", request.describe(), request.status, request.data));
        return;
      end
      // Only the port that writes a sector is ordered against its stores
      found = 0;
      request.exact = entry.writer == request.port || entry.writer < 0;
      if (request.exact)
        found = request.data == entry.values[request.version];
      else
        for (int index = request.version; index <= entry.newest(); index++)
          if (request.data == entry.values[index])
            found = 1;
      if (!found) begin
        fail($sformatf("%s: data mismatch", request.describe()));
        $display("    got      %064h", request.data);
        $display("    expected %064h", entry.values[request.version]);
        if (!request.exact)
          $display("    or a later version");
        for (int index = 0; index < entry.values.size(); index++)
          if (index != request.version)
            $display("    version %0d  %064h", index, entry.values[index]);
      end
    endfunction

    function void check_store(l1d_request request);
      bit writable;
      stores_checked++;
      writable = model.writable(request.line());
      if (request.expect_status >= 0 && request.status != request.expect_status[1:0])
        fail($sformatf("%s: status %0d, expected %0d", request.describe(), request.status, request.expect_status));
      if (request.data != '0)
        fail($sformatf("%s: acknowledgement carries data", request.describe()));
      case (request.status)
        STATUS_OK: begin
          if (!request.sent)
            fail($sformatf("%s: acknowledged before the L2 accepted it", request.describe()));
          else if (request.sent_cycle >= request.response_cycle)
            fail($sformatf("%s: acknowledged in the cycle the L2 accepted it", request.describe()));
        end
        STATUS_FAULT: begin
          if (writable)
            fail($sformatf("%s: denied on a line with write permission", request.describe()));
          if (request.sent)
            fail($sformatf("%s: denied after it was sent to the L2", request.describe()));
        end
        default:
          fail($sformatf("%s: status %0d on a store", request.describe(), request.status));
      endcase
    endfunction

    function void check_control(l1d_request request);
      bit [1:0] expected;
      if (request.op == OP_CONTROL && request.port == 0 && request.vaddr[1:0] != COMMAND_RESERVED) begin
        expected = STATUS_OK;
        controls_checked++;
      end else begin
        expected = STATUS_REFUSED;
        refused_checked++;
      end
      if (request.status != expected)
        fail($sformatf("%s: status %0d, expected %0d", request.describe(), request.status, expected));
      if (request.data != '0)
        fail($sformatf("%s: response carries data", request.describe()));
    endfunction

    // L2 request as the L2 accepts it
    function void check_l2_request(bit op, bit [43:0] address, bit [15:0] gid, bit [5:0] id,
                                   bit [255:0] wdata, bit [31:0] wmask, bit id_busy, longint when);
      sector_key_t key;
      l1d_request chosen;
      key = {gid, address};
      if (op == 1'b0) begin
        l2_reads++;
        if (id_busy)
          fail($sformatf("L2 read with ID %0d, which is still outstanding", id));
        if (wdata != '0 || wmask != '0)
          fail($sformatf("L2 read of %011h carries store data or mask", address));
        // Each load reads at most once, and some open load must want the sector
        reads_of[key] = reads_of.exists(key) ? reads_of[key] + 1 : 1;
        if (!loads_of.exists(key) || reads_of[key] > loads_of[key])
          fail($sformatf("L2 read of gid %04h address %011h: %0d reads for %0d loads", gid, address,
                         reads_of[key], loads_of.exists(key) ? loads_of[key] : 0));

        // The read belongs to the earliest open load of the sector that has none yet
        chosen = null;
        foreach (open_requests[index]) begin
          l1d_request request;
          request = open_requests[index];
          if (request.op == OP_LOAD && request.key() == key)
            if (chosen == null || (chosen.read_seen && !request.read_seen) ||
                (chosen.read_seen == request.read_seen && request.accept_cycle < chosen.accept_cycle))
              chosen = request;
        end
        if (chosen == null) begin
          fail($sformatf("L2 read of gid %04h address %011h that no open load needs", gid, address));
          return;
        end
        chosen.read_seen = 1;
        chosen.read_cycle = when;
      end else begin
        l2_stores++;
        if (id != 0)
          fail($sformatf("L2 store with ID %0d, expected 0", id));
        check_l2_store(key, wdata, wmask, when);
      end
    endfunction

    function void check_l2_store(sector_key_t key, bit [255:0] wdata, bit [31:0] wmask, longint when);
      l1d_request waiting[$];
      l1d_request chosen;
      l1d_history entry;
      bit writable;
      bit [255:0] care;
      foreach (open_requests[index]) begin
        l1d_request request;
        request = open_requests[index];
        if (request.op == OP_STORE && !request.sent && request.key() == key)
          waiting.push_back(request);
      end
      waiting.sort() with (item.serial);
      if (waiting.size() == 0) begin
        fail($sformatf("L2 store to gid %04h address %011h that no open store needs", key[59:44], key[43:0]));
        return;
      end
      writable = model.writable(line_key(key[59:44], {key[43:0], 5'b0}));
      care = mask_bits(wmask);
      chosen = null;
      foreach (waiting[index]) begin
        if (chosen == null && waiting[index].wmask == wmask && ((waiting[index].wdata ^ wdata) & care) == '0)
          chosen = waiting[index];
        if (writable)
          break;
      end
      if (chosen == null) begin
        fail($sformatf("L2 store to gid %04h address %011h mask %08h does not match the oldest open store %s",
                       key[59:44], key[43:0], wmask, waiting[0].describe()));
        return;
      end
      chosen.sent = 1;
      chosen.sent_cycle = when;

      entry = model.get(key);
      if (writable) begin
        if (chosen.version != entry.l2_index + 1)
          fail($sformatf("%s: reached the L2 out of order (version %0d after %0d)", chosen.describe(), chosen.version, entry.l2_index));
        entry.image = merge_bytes(entry.image, wdata, wmask);
      end
      if (chosen.version > entry.l2_index)
        entry.l2_index = chosen.version;
      if (entry.image != entry.values[entry.l2_index])
        fail($sformatf("%s: L2 image no longer follows the store order", chosen.describe()));
    endfunction

    // Requests open at a reset get no response
    function void reset();
      open_requests.delete();
      for (int port = 0; port < PORTS; port++) begin
        next_tag[port] = 0;
        for (int tag = 0; tag < 256; tag++)
          tag_busy[port][tag] = 0;
      end
      model.reset();
    endfunction

    function void report_open();
      foreach (open_requests[key])
        $display("    open: %s, L2 read %s", open_requests[key].describe(), open_requests[key].read_seen ? "seen" : "not seen");
    endfunction
  endclass

endpackage
