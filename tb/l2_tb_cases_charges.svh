// =============================================================================
// l2_tb_cases_charges.svh : release charges of overwritten stores
// =============================================================================

// Client 1 stores sector X, then client 2 overwrites every byte of X. The
// write of X holds only client 2's bytes and fails. Client 2's release is
// charged; the result seen at client 1's next release is printed.
task automatic case_overwritten_owner(int slice, bit write_through, int base);
  string   name;
  sector_t x;
  Request  releases[NUM_CLIENTS];
  int      writes;
  name = $sformatf("overwritten_owner_slice%0d_%0s", slice, write_through ? "wt" : "wb");
  phase(name);
  quiet_cache(name);
  knobs.comp_error_resp = 2;
  x      = owned_sector(1, slice, 30, base, 1);
  writes = count_writes(x);
  push(1, make_store(1, x, write_through ? 32'h0000_FFFF : '1, write_through));
  wait_clients(4000);
  gpu_cycles(20);
  push(2, make_store(2, x, '1, write_through));
  wait_clients(4000);
  gpu_cycles(50);
  failed_writes[x] = 1'b1;
  release_all(4'b0100, releases, name);
  check_case(count_writes(x) == writes + 1, name, "X not written exactly once by the release of client 2");
  check_case(releases[2].error, name, "release of client 2 answered without rsp_error");
  release_all(4'b1010, releases, name);
  $display("%s: next release of client 1 rsp_error %0b, client 3 rsp_error %0b", name, releases[1].error, releases[3].error);
  check_case(!releases[3].error, name, "release of client 3 answered with rsp_error");
  check_case(!releases[1].error, name, "release of client 1 answered with rsp_error for a write that holds none of its bytes");
  failed_writes.delete();
endtask
