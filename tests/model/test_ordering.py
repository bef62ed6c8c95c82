from expected import RELEASE, applied, as_tuple, build_page, full, host_replies, make_fp, persist, release

P = 0x00001230                  # shard 0
Q = 0x00001234                  # shard 0
R = 0x00001231                  # shard 1


def test_release_in_acceptance_order_per_shard(nd):
    model = nd.Model()
    model.reference(0, 0x0005, make_fp(P, 0x0001), 1)
    model.reference(0, 0x0006, make_fp(Q, 0x0002), 2)
    model.reference(0, 0x0007, make_fp(P, 0x0003), 3)
    model.reference(1, 0x0005, make_fp(Q, 0x0004), 4)
    model.close_epoch(0)

    persist(model, Q)
    assert host_replies(model) == []
    persist(model, P)
    replies = host_replies(model)
    assert [reply for host, reply in replies if host == 0] == \
        [release(0x0005), release(0x0006), release(0x0007)]
    assert [reply for host, reply in replies if host == 1] == [release(0x0005)]


def test_release_is_sent_once(nd):
    model = nd.Model()
    model.reference(0, 0x0001, make_fp(P, 0x0001), 1)
    model.close_epoch(0)
    persist(model, P)
    assert host_replies(model) == [(0, release(0x0001))]
    model.reference(0, 0x0002, make_fp(P, 0x0001), 1)
    model.close_epoch(0)
    persist(model, P)
    assert host_replies(model) == [(0, release(0x0002))]
    assert host_replies(model) == []


def test_other_shard_is_not_held(nd):
    model = nd.Model()
    model.reference(0, 0x0001, make_fp(P, 0x0001), 1)
    model.reference(0, 0x0002, make_fp(R, 0x0002), 2)
    model.close_epoch(0)
    model.close_epoch(1)
    persist(model, R)
    assert host_replies(model) == [(0, release(0x0002))]
    persist(model, P)
    assert host_replies(model) == [(0, release(0x0001))]


def test_full_retires_its_token(nd):
    store = nd.DurableStore()
    entries = {k: (make_fp(P, 0x0100 + k, middle=k), 0x10 + k, 1, 0, 0) for k in range(10)}
    store.put(nd.Page(build_page(P, version=2, session=1, entries=entries)))
    model = nd.Model(session=2, store=store)

    assert as_tuple(model.reference(0, 0x0001, make_fp(P, 0x01FF, middle=50), 1)) == full(0x0001, 0)
    assert as_tuple(model.reference(0, 0x0002, make_fp(Q, 0x0002), 2)) == applied(0x0002, 2, 1, 1, 1)
    assert as_tuple(model.reference(0, 0x0003, entries[3][0], 3)) == applied(0x0003, 0x13, 2, 2, 0)
    model.close_epoch(0)
    persist(model, Q)
    persist(model, P)
    assert host_replies(model) == [(0, release(0x0002)), (0, release(0x0003))]
    assert host_replies(model) == []


def test_release_waits_for_store_write(nd):
    model = nd.Model()
    a = make_fp(P, 0x0001)
    model.reference(1, 0x0001, a, 0x77)
    model.close_epoch(0)
    model.flush(P)
    image = model.inflight_image(P)
    assert host_replies(model) == []
    assert model.soc_flush(image) is not None
    assert model.store.get(P).words[18] == 1
    assert host_replies(model) == []
    assert model.acknowledge(P, image.session, image.version)
    assert host_replies(model) == [(1, release(0x0001))]


# RELEASE carries 0 whatever the shard (interface specification, FPGA to host)
def test_release_payload_is_zero_in_every_shard(nd):
    model = nd.Model()
    buckets = [0x00001230 + shard for shard in range(4)]
    for shard, bucket in enumerate(buckets):
        model.reference(shard % 2, 0x0100 + shard, make_fp(bucket, 0x0100 + shard), shard)
        model.close_epoch(shard)
        persist(model, bucket)
    assert sorted(host_replies(model)) == sorted((shard % 2, (RELEASE, 0x0100 + shard, 0, (0,)))
                                                 for shard in range(4))
